#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_sdc.py : stand-alone constraints against the original ones
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

# Liberty corners of the cells and of the SRAMs, by timing corner
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

SESSION = "scripts/sdc_slack.tcl"
NUMBER = r"-?\d+\.\d{4}|none"
DESIGN_LINE = re.compile(rf"sdc-slack (\S+) design setup ({NUMBER}) hold ({NUMBER}) tns ({NUMBER})")
PORT_LINE = re.compile(rf"sdc-slack (\S+) (\S+) setup ({NUMBER}) hold ({NUMBER})")
STRAY = re.compile(r"\b(warning|error)\b", re.IGNORECASE)


class Unreadable(Exception):
    pass


def libraries(corner, macros, blocks):
    cells, srams = CORNERS[corner]
    files = [KIT / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{cells}.lib"]
    files += [KIT / "sg13g2_sram" / "lib" / f"{macro}_{srams}.lib" for macro in macros]
    if blocks:
        files.append(Path(blocks % corner))
    for path in files:
        if not path.is_file():
            raise Unreadable(f"no Liberty file {path}")
    return " ".join(str(path) for path in files)


def session(args, name, sdc, corners, original):
    """Run one fresh timer session and return its figures by corner."""
    env = dict(os.environ)
    env.update(CORNERS=" ".join(corners), NETLIST=args.netlist, TOP=args.top, SDC=sdc,
               ORIGINAL="1" if original else "0")
    for corner in corners:
        env[f"LIBERTY_{corner}"] = libraries(corner, args.macros.split(), args.blocks)
        spef = args.spef % corner if args.spef else ""
        if spef and not Path(spef).is_file():
            raise Unreadable(f"no parasitics {spef}")
        env[f"SPEF_{corner}"] = spef
    log = Path(args.work) / f"{name}.log"
    command = shlex.split(args.sta) + ["-threads", str(args.threads), "-exit", SESSION]
    with open(log, "w") as output:
        status = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0:
        raise Unreadable(f"{name}: the timer exited with {status}, see {log}")
    if "sdc-slack end\n" not in text or "sdc-slack end read\n" not in text:
        raise Unreadable(f"{name}: the session stopped early, see {log}")

    reading = text.split("sdc-slack begin read\n", 1)[1].split("sdc-slack end read\n", 1)[0]
    stray = [line for line in reading.splitlines() if STRAY.search(line)]
    figures = {corner: {} for corner in corners}
    for line in text.splitlines():
        if not line.startswith("sdc-slack ") or line in ("sdc-slack begin read", "sdc-slack end read",
                                                       "sdc-slack end"):
            continue
        design = DESIGN_LINE.fullmatch(line)
        port = PORT_LINE.fullmatch(line)
        if design and design[1] in figures:
            figures[design[1]]["design"] = (design[2], design[3], design[4])
        elif port and port[1] in figures and port[2] != "design":
            figures[port[1]][port[2]] = (port[3], port[4])
        else:
            raise Unreadable(f"{name}: unparsed line in {log}: {line}")
    for corner in corners:
        if "design" not in figures[corner] or len(figures[corner]) < 2:
            raise Unreadable(f"{name}: no figures for corner {corner} in {log}")
    return figures, stray


def difference(first, second):
    """Largest gap between two sets of figures, or None where they do not pair up."""
    if first.keys() != second.keys():
        return None
    gap = 0.0
    for key in first:
        for a, b in zip(first[key], second[key]):
            if (a == "none") != (b == "none"):
                return None
            if a != "none":
                gap = max(gap, abs(float(a) - float(b)))
    return gap


def main():
    parser = argparse.ArgumentParser(description="Stand-alone SDC against the original constraints")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--original", required=True, help="original constraints, %%s for the mode")
    parser.add_argument("--func-original", help="original func constraints, where a speed grade has its own")
    parser.add_argument("--standalone", required=True, help="written constraints, %%s for the mode")
    parser.add_argument("--spef", default="", help="parasitics, %%s for the corner")
    parser.add_argument("--macros", default="", help="SRAM masters")
    parser.add_argument("--blocks", default="", help="a hardened block's Liberty, %%s for the corner")
    parser.add_argument("--sta", default="sta -no_init -no_splash")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)

    def mode_file(pattern, mode):
        return pattern % mode if "%s" in pattern else pattern

    def original_file(mode):
        return args.func_original if mode == "func" and args.func_original else mode_file(args.original, mode)

    # The original file is read once with every corner loaded, as the
    # stand-alone file was written, and once a corner alone, as sign-off
    # reads it. The stand-alone file is read a corner alone.
    jobs = []
    for mode in args.modes:
        original = original_file(mode)
        standalone = mode_file(args.standalone, mode)
        jobs.append((mode, "all", f"{mode}_original_all", original, args.corners, True))
        for corner in args.corners:
            jobs.append((mode, corner, f"{mode}_original_{corner}", original, [corner], True))
            jobs.append((mode, corner, f"{mode}_standalone_{corner}", standalone, [corner], False))

    rows = []
    failed = 0
    results = {}
    try:
        for mode in args.modes:
            standalone = Path(mode_file(args.standalone, mode))
            if not standalone.is_file() or standalone.stat().st_size == 0:
                raise Unreadable(f"no stand-alone constraints {standalone}")
            sourced = [line for line in standalone.read_text().splitlines()
                       if re.match(r"\s*source\b", line) or "/opt/signoff" in line]
            if sourced:
                rows.append((mode, "-", "file", "sources nothing", "", "", sourced[0].strip()[:40], "FAIL"))
                failed += 1
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {job[2]: pool.submit(session, args, job[2], job[3], job[4], job[5]) for job in jobs}
            for name, future in futures.items():
                results[name] = future.result()
    except (Unreadable, OSError, KeyError) as error:
        print(f"check_sdc: FAIL, cannot decide: {error}")
        sys.exit(1)

    for mode in args.modes:
        every, _ = results[f"{mode}_original_all"]
        for corner in args.corners:
            alone, _ = results[f"{mode}_original_{corner}"]
            written, stray = results[f"{mode}_standalone_{corner}"]
            for label, index in (("setup", 0), ("hold", 1), ("setup TNS", 2)):
                figures = (every[corner]["design"][index], alone[corner]["design"][index],
                           written[corner]["design"][index])
                same = figures[0] == figures[2]
                rows.append((mode, corner, label, *figures, "", "pass" if same else "FAIL"))
                failed += not same
            ports = lambda figures: {key: value for key, value in figures[corner].items() if key != "design"}
            exact = difference(ports(every), ports(written))
            spread = difference(ports(alone), ports(written))
            same = exact == 0.0
            rows.append((mode, corner, f"{len(ports(written))} ports", "max gap", "",
                         "-" if exact is None else f"{exact:.4f}",
                         "-" if spread is None else f"corner alone {spread:.4f}", "pass" if same else "FAIL"))
            failed += not same
            if not same:
                gaps = [key for key in ports(written) if ports(every).get(key) != ports(written)[key]]
                for key in gaps[:10]:
                    print(f"  {mode} {corner} {key}: original {ports(every).get(key)}, stand-alone "
                          f"{ports(written)[key]}")
            if stray:
                rows.append((mode, corner, "reading", "no message", "", "", stray[0][:40], "FAIL"))
                failed += 1

    print()
    print(f"{'mode':<6} {'corner':<6} {'figure':<12} {'original':>10} {'alone':>10} {'written':>10}  "
          f"{'note':<24} result")
    print("-" * 92)
    for row in rows:
        print(f"{row[0]:<6} {row[1]:<6} {row[2]:<12} {row[3]:>10} {row[4]:>10} {row[5]:>10}  {row[6]:<24} "
              f"{row[7]}")
    print("-" * 92)
    print("original: the original constraints with every corner loaded; alone: the same, a corner alone;")
    print("written: the stand-alone file, a corner alone, in ns")
    if failed:
        print(f"check_sdc: FAIL, {failed} of {len(rows)} items missed")
        sys.exit(1)
    print(f"check_sdc: PASS, {len(rows)} items")


if __name__ == "__main__":
    main()
