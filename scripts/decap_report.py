#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# decap_report.py : decoupling capacitance against one cycle's charge
# ----------------------------------------------------------------------------
import argparse
import csv
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
SPICEINIT = KIT / "libs.tech" / "ngspice" / ".spiceinit"

LEVELS = ("pna_slice", "pna_core")
BLOCK = "pna_slice"
SRAM_PREFIX = "RM_IHPSG13_"
FILL_CAP = re.compile(r"FILLCAP", re.I)
DECAP = re.compile(r"decap", re.I)

# Power corners and their device models
CORNERS = {
    "typ":  {"volts": 1.20, "temp": 25,  "models": "mos_tt"},
    "fast": {"volts": 1.32, "temp": -40, "models": "mos_ff"},
}

DEVICE_PARAMETERS = ("w", "l", "ng", "m", "ad", "as", "pd", "ps")

BOUND_PCT = 10.0
COPY_TOLERANCE = 0.01
FREQUENCY_TOLERANCE = 0.001
REFERENCE_DECAP = "sg13g2_decap_8"


class Unreadable(Exception):
    pass


# -- Kit netlists --------------------------------------------------------------

def subcircuits(path):
    """Subcircuits of a SPICE or CDL file: ports and body lines, continuations joined."""
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    found, current = {}, None
    for line in re.sub(r"\n\+", " ", path.read_text()).splitlines():
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = words[1]
            found[current] = {"ports": words[2:], "lines": []}
        elif keyword == ".ends":
            current = None
        elif current:
            found[current]["lines"].append(" ".join(words))
    return found


def fingerprint(circuit):
    text = " ".join(circuit["ports"]) + "\n" + "\n".join(circuit["lines"])
    return hashlib.sha256(text.encode()).hexdigest()


def device_line(line):
    """A transistor line for ngspice, where the kit's MOS models are subcircuits."""
    words = line.split()
    name = words[0]
    if name[0] in "Mm":
        name = "X" + name
    elif name[0] not in "Xx":
        raise Unreadable(f"cannot simulate the line '{line}'")
    nodes = [word for word in words[1:] if "=" not in word]
    parameters = [word for word in words[1:] if "=" in word and word.split("=")[0].lower() in DEVICE_PARAMETERS]
    if len(nodes) != 5:
        raise Unreadable(f"'{line}' is not a four-terminal transistor")
    return " ".join([name, *nodes, *parameters])


def simulate(netlist, master, corner, work, frequency_hz):
    circuit = subcircuits(netlist).get(master)
    if not circuit:
        raise Unreadable(f"{netlist} defines no {master}")
    if sorted(circuit["ports"]) != ["VDD", "VSS"]:
        raise Unreadable(f"{master} has ports {circuit['ports']}, not VDD and VSS")
    bias = CORNERS[corner]
    nodes = {"VDD": "supply", "VSS": "0"}

    work.mkdir(parents=True, exist_ok=True)
    shutil.copy(SPICEINIT, work / ".spiceinit")
    result = work / "cap.dat"
    result.unlink(missing_ok=True)
    deck = [
        f"{master} supply capacitance, {corner} corner",
        f".lib cornerMOSlv.lib {bias['models']}",
        f".temp {bias['temp']}",
        f".subckt {master} {' '.join(circuit['ports'])}",
        *[device_line(line) for line in circuit["lines"]],
        ".ends",
        f"Vsupply supply 0 dc {bias['volts']} ac 1",
        f"Xcell {' '.join(nodes[port] for port in circuit['ports'])} {master}",
        ".control",
        f"ac lin 1 {frequency_hz} {frequency_hz}",
        "let cap = -imag(i(vsupply)) / (2 * pi * frequency)",
        "wrdata cap.dat cap",
        ".endc",
        ".end",
    ]
    (work / "deck.sp").write_text("\n".join(deck) + "\n")

    environment = dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=str(KIT.parent))
    with open(work / "ngspice.log", "w") as log:
        subprocess.run(["ngspice", "-b", "deck.sp"], cwd=work, env=environment, stdout=log,
                       stderr=subprocess.STDOUT, check=False)
    if not result.is_file():
        raise Unreadable(f"ngspice wrote no result, see {work / 'ngspice.log'}")
    try:
        farads = float(result.read_text().split()[1])
    except (IndexError, ValueError):
        raise Unreadable(f"{result} cannot be read")
    if not math.isfinite(farads) or farads <= 0:
        raise Unreadable(f"{master} at {corner}: capacitance {farads} F is not positive")
    return {"master": master, "corner": corner, "volts": bias["volts"], "temp": bias["temp"],
            "models": bias["models"], "frequency_hz": frequency_hz, "netlist": str(netlist),
            "subckt_sha256": fingerprint(circuit), "capacitance_f": farads}


def fill_caps(cdl):
    """Fill-cap cells inside an SRAM, counted through its hierarchy."""
    circuits = subcircuits(cdl)
    top = cdl.stem
    if top not in circuits:
        raise Unreadable(f"{cdl} defines no {top}")
    counted = {}

    def count(name):
        if name not in counted:
            found = Counter()
            for line in circuits[name]["lines"]:
                if line[0] not in "Xx":
                    continue
                master = [word for word in line.split()[1:] if "=" not in word and word != "/"][-1]
                if FILL_CAP.search(master):
                    found[master] += 1
                elif master in circuits:
                    found += count(master)
            counted[name] = found
        return counted[name]

    return count(top), {name: fingerprint(circuits[name]) for name in circuits if FILL_CAP.search(name)}


def cell_sizes(lef):
    if not lef.is_file():
        raise Unreadable(f"missing {lef}")
    sizes = {}
    for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", lef.read_text(), re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if size:
            sizes[macro] = float(size[1]) * float(size[2])
    return sizes


# -- Layout --------------------------------------------------------------------

def read_def(path):
    """Masters of the placed components, and the die area in um2."""
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path} has no UNITS, rectangular DIEAREA or COMPONENTS")
    masters = Counter(match[1] for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section[2], re.M))
    if sum(masters.values()) != int(section[1]):
        raise Unreadable(f"{path} states {section[1]} components and holds {sum(masters.values())}")
    x0, y0, x1, y1 = (float(value) / float(units[1]) for value in die.groups())
    return {"masters": masters, "die_um2": (x1 - x0) * (y1 - y0),
            "sha256": hashlib.sha256(text.encode()).hexdigest()}


# -- Sign-off runs -------------------------------------------------------------

def read_run(folder, level, layout, def_path):
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Unreadable(f"missing {report_path}")
    report = json.loads(report_path.read_text())
    name = report.get("name", "")
    if name != level and not name.startswith(level + "_"):
        raise Unreadable(f"{report_path} is the run of {name!r}, not of {level}")

    # The level's layout folder may carry a suffix, as a speed grade's does (pna_core_135).
    layout_key = re.compile(rf"(^|/){level}(_\w+)?/final\.def$")
    recorded = [value for key, value in report.get("inputs", {}).items() if layout_key.search(key)]
    if not recorded:
        raise Unreadable(f"{report_path} names no {level}/final.def among its inputs")
    if layout["sha256"] not in recorded:
        raise Unreadable(f"{folder} was run on another layout than {def_path}")

    power = report.get("checks", {}).get("power")
    if not power:
        raise Unreadable(f"{report_path} holds no power check")
    if power.get("status") != "pass":
        raise Unreadable(f"the power check in {folder} has status {power.get('status')}")
    items = {item.get("name"): item.get("text", "") for item in power.get("items", [])}
    total = re.search(r"corner\s+((typ|fast)_(\d+)p(\d+)V_(m?)(\d+)C)\b", items.get("total", ""))
    if not total:
        raise Unreadable(f"{folder}: cannot read a typ or fast corner from '{items.get('total')}'")
    corner = total[2]
    volts = float(f"{total[3]}.{total[4]}")
    temp = -int(total[6]) if total[5] else int(total[6])
    if (volts, temp) != (CORNERS[corner]["volts"], CORNERS[corner]["temp"]):
        raise Unreadable(f"{folder}: corner {total[1]} is not {corner} at {CORNERS[corner]['volts']} V")
    period = re.search(r"signs it off at\s+([\d.]+)\s*ns", items.get("period/clk", ""))
    if not period:
        raise Unreadable(f"{folder}: the power check gives no clk period")
    power_mw = power.get("figures", {}).get("power_mw", {}).get("value")
    if power_mw is None or not power_mw > 0:
        raise Unreadable(f"{folder}: the power check gives no power_mw")

    instances_path = folder / "power" / "instances.tsv"
    if not instances_path.is_file():
        raise Unreadable(f"missing {instances_path}")
    own_w = 0.0
    with open(instances_path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{instances_path} has an unknown header: {header}")
        for line, row in enumerate(reader, start=2):
            try:
                if row[1] != BLOCK:
                    own_w += float(row[5])
            except (IndexError, ValueError):
                raise Unreadable(f"{instances_path} line {line} cannot be read")

    return {"folder": folder, "name": name, "verdict": report.get("verdict", "none"), "corner": corner,
            "corner_name": total[1], "volts": volts, "period_ns": float(period[1]), "power_mw": power_mw,
            "own_mw": 1e3 * own_w}


def charge_pc(power_mw, volts, period_ns):
    return power_mw / volts * period_ns


# -- Report --------------------------------------------------------------------

def table(rows, widths):
    lines = []
    for number, row in enumerate(rows):
        cells = [f"{value:<{-width}}" if width < 0 else f"{value:>{width}}" for value, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * abs(width) for width in widths))
    return lines


def capacitance(layout, figures, sram_cdl, sizes):
    """Rows of decoupling by source, and the sum at each corner in farads."""
    rows, totals, area = [], {corner: 0.0 for corner in CORNERS}, 0.0
    decaps = sorted(master for master in layout["masters"] if DECAP.search(master))
    for master in decaps:
        if master not in figures:
            raise Unreadable(f"no simulated capacitance of {master}")
        if master not in sizes:
            raise Unreadable(f"the cell LEF gives no size of {master}")
        count = layout["masters"][master]
        rows.append((master, "decap cells", count, {corner: figures[master][corner]["capacitance_f"]
                                                    for corner in CORNERS}))
        area += count * sizes[master]

    for sram in sorted(master for master in layout["masters"] if master.startswith(SRAM_PREFIX)):
        found, prints = fill_caps(Path(sram_cdl) / f"{sram}.cdl")
        for fill, count in sorted(found.items()):
            if fill not in figures:
                raise Unreadable(f"no simulated capacitance of {fill}, found in {sram}")
            for corner in CORNERS:
                if figures[fill][corner]["subckt_sha256"] != prints[fill]:
                    raise Unreadable(f"{fill} of {sram} differs from the one simulated")
            copies = layout["masters"][sram]
            rows.append((fill, f"in {copies} x {sram}", copies * count,
                         {corner: figures[fill][corner]["capacitance_f"] for corner in CORNERS}))

    for _, _, count, each in rows:
        for corner in CORNERS:
            totals[corner] += count * each[corner]
    return rows, totals, area


def droop_rows(label, charge, farads, volts):
    droop_mv = 1e3 * charge * 1e-12 / farads if farads > 0 else math.inf
    percent = droop_mv / (10 * volts)
    return [label, f"{charge:.1f}", f"{1e12 * farads:.1f}", f"{droop_mv:.1f}", f"{percent:.1f}",
            f"{BOUND_PCT:.0f}", "met" if percent <= BOUND_PCT else "missed"], percent


def needed(charge, farads, volts, reference):
    """Capacitance and reference decap area that would meet the bound."""
    wanted = charge * 1e-12 / (BOUND_PCT / 100 * volts)
    more = max(0.0, wanted - farads)
    return wanted, more, more / reference["farads_per_um2"]


def level_report(level, runs, layout, rows, totals, area, block, reference, frequency_hz, commit):
    title = f"Decoupling report of {level}"
    lines = [title, "=" * len(title), "", f"written by scripts/decap_report.py at commit {commit}", ""]
    misses = []

    lines += ["1. Sign-off runs read", ""]
    lines += table([["corner", "configuration", "verdict", "folder"]] +
                   [[run["corner_name"], run["name"], run["verdict"], str(run["folder"])] for run in runs],
                   [-16, -22, -8, -40])
    lines.append("")

    lines += ["2. Decoupling capacitance", ""]
    lines.append("Each cell was simulated alone in ngspice with the kit's device models, biased at the "
                 f"corner's supply, and read from an AC analysis at {frequency_hz / 1e6:.1f} MHz "
                 "as C = Im(I) / (2 pi f V).")
    lines.append("")
    body = [["cell", "where", "count", "typ fF", "fast fF", "typ pF", "fast pF"]]
    for master, where, count, each in rows:
        body.append([master, where, str(count), f"{1e15 * each['typ']:.2f}", f"{1e15 * each['fast']:.2f}",
                     f"{1e12 * count * each['typ']:.1f}", f"{1e12 * count * each['fast']:.1f}"])
    body.append([f"{level} own" if block else "total", "", "", "", "", f"{1e12 * totals['typ']:.1f}",
                 f"{1e12 * totals['fast']:.1f}"])
    if block:
        body.append([f"{block['copies']} x {BLOCK}", "its own report", "", "",  "",
                     f"{1e12 * block['copies'] * block['totals']['typ']:.1f}",
                     f"{1e12 * block['copies'] * block['totals']['fast']:.1f}"])
        body.append(["block total", "", "", "", "", f"{1e12 * block['sum']['typ']:.1f}",
                     f"{1e12 * block['sum']['fast']:.1f}"])
    lines += table(body, [-22, -40, 7, 8, 8, 9, 9])
    lines.append("")
    lines.append(f"Decap cell area: {area:,.0f} um2, {100 * area / layout['die_um2']:.1f}% of the die "
                 f"({layout['die_um2']:,.0f} um2).")
    lines.append("")

    lines += ["3. Charge of one clk cycle", ""]
    body = [["corner", "part", "VDD V", "power mW", "current mA", "period ns", "charge pC"]]
    for run in runs:
        parts = [("whole", run["power_mw"])] if not block else [("own", run["own_mw"]), ("block", run["power_mw"])]
        for part, power in parts:
            body.append([run["corner_name"], part, f"{run['volts']:.2f}", f"{power:.2f}",
                         f"{power / run['volts']:.2f}", f"{run['period_ns']:.2f}",
                         f"{charge_pc(power, run['volts'], run['period_ns']):.1f}"])
    lines += table(body, [-16, -6, 6, 9, 11, 10, 10])
    lines.append("")
    lines.append("The charge is Q = P / VDD x T, from the sign-off run's power of the peak workload "
                 "(all 28 tones with APB readout).")
    lines.append("")

    lines += ["4. Droop if the decoupling alone supplied one cycle", ""]
    body = [["corner", "part", "charge pC", "C pF", "Q/C mV", "% of VDD", "bound %", "status"]]
    for run in runs:
        parts = [(level, run["power_mw"], totals[run["corner"]])]
        if block:
            parts = [(f"{level} own", run["own_mw"], totals[run["corner"]]),
                     ("block total", run["power_mw"], block["sum"][run["corner"]])]
        for part, power, farads in parts:
            charge = charge_pc(power, run["volts"], run["period_ns"])
            row, percent = droop_rows(part, charge, farads, run["volts"])
            body.append([run["corner_name"], *row])
            if percent > BOUND_PCT:
                misses.append((run, part, charge, farads, percent))
    lines += table(body, [-16, -12, 10, 8, 8, 9, 8, -7])
    lines.append("")
    lines.append(f"The bound is {BOUND_PCT:.0f}% of VDD at every corner, for the level's own figures "
                 "and, at the top, for the block total.")
    lines.append("")

    lines += ["5. Open items", ""]
    if not misses:
        lines += ["None. Every figure of section 4 is within the bound.", ""]
    else:
        lines.append(f"Each miss would be closed by the capacitance below, given as area of {REFERENCE_DECAP} "
                     f"({1e15 * reference['typ']['farads']:.2f} fF typ and {1e15 * reference['fast']['farads']:.2f} "
                     f"fF fast, in {reference['typ']['um2']:.2f} um2).")
        lines.append("")
        body = [["corner", "part", "% of VDD", "C needed pF", "more pF", f"more {REFERENCE_DECAP} um2",
                 "% of die"]]
        for run, part, charge, farads, percent in misses:
            wanted, more, more_area = needed(charge, farads, run["volts"], reference[run["corner"]])
            body.append([run["corner_name"], part, f"{percent:.1f}", f"{1e12 * wanted:.1f}", f"{1e12 * more:.1f}",
                         f"{more_area:,.0f}", f"{100 * more_area / layout['die_um2']:.1f}"])
        lines += table(body, [-16, -12, 9, 12, 9, 22, 8])
        lines.append("")

    lines += ["6. Left out of the estimate", ""]
    left_out = [
        "Package and bond inductance, and the resistance and inductance of the grid between the decoupling "
        "and the cells. The estimate is a sizing rule, not a dynamic drop analysis, which is not run.",
        "When in the cycle the current flows. Most of it follows the clk edge, so the charge of a cycle is "
        f"drawn over far less than {runs[0]['period_ns']:g} ns and the supply network supplies part of it.",
        "The capacitance of cells that do not switch, of wells and junctions, and between supply wires. "
        "The kit gives no figure for them.",
        "SRAM supply capacitance beyond the fill-cap cells of the kit's SRAM netlists. Neither the SRAMs' "
        "Liberty nor their datasheets give one.",
        "The spread of the decoupling over the die. Every decap cell counts as if it sat beside every load.",
    ]
    if level == "pna_core":
        left_out.append(f"Each {BLOCK} copy counts with the power and decoupling of its own level, and the "
                        "copies share the top's grid.")
    lines += [f"- {entry}" for entry in left_out]
    lines.append("")
    return lines, misses


def git_commit():
    try:
        found = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        return found.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (not a git checkout)"


def pending_keys(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


# -- Commands ------------------------------------------------------------------

def command_cell(args):
    try:
        figure = simulate(Path(args.netlist), args.master, args.corner, Path(args.work), 1e6 * args.frequency_mhz)
    except (Unreadable, OSError) as error:
        print(f"decap_report: {error}")
        sys.exit(1)
    Path(args.out).write_text(json.dumps(figure, indent=2) + "\n")
    print(f"decap_report: {args.master} at {args.corner}: {1e15 * figure['capacitance_f']:.3f} fF")


def command_report(args):
    try:
        figures = {}
        for path in args.cell:
            figure = json.loads(Path(path).read_text())
            figures.setdefault(figure["master"], {})[figure["corner"]] = figure
        for master, corners in figures.items():
            if set(corners) != set(CORNERS):
                raise Unreadable(f"{master} is simulated at {sorted(corners)}, not at {sorted(CORNERS)}")
        sizes = cell_sizes(Path(args.lef))
        if REFERENCE_DECAP not in figures or REFERENCE_DECAP not in sizes:
            raise Unreadable(f"no figure or size of {REFERENCE_DECAP}")
        reference = {corner: {"farads": figures[REFERENCE_DECAP][corner]["capacitance_f"],
                              "um2": sizes[REFERENCE_DECAP]} for corner in CORNERS}
        for entry in reference.values():
            entry["farads_per_um2"] = entry["farads"] / entry["um2"]
        pending = pending_keys(args.pending)

        folders = {"pna_slice": (args.slice_def, args.slice_run), "pna_core": (args.core_def, args.core_run)}
        found = {}
        for level in LEVELS:
            def_path, run_folders = folders[level]
            layout = read_def(Path(def_path))
            runs = [read_run(folder, level, layout, def_path) for folder in run_folders]
            if sorted(run["corner"] for run in runs) != sorted(CORNERS):
                raise Unreadable(f"the runs of {level} are at {[run['corner_name'] for run in runs]}, "
                                 f"not one at each of {sorted(CORNERS)}")
            rows, totals, area = capacitance(layout, figures, args.sram_cdl, sizes)
            found[level] = {"layout": layout, "runs": runs, "rows": rows, "totals": totals, "area": area}

        copies = found["pna_core"]["layout"]["masters"].get(BLOCK, 0)
        if not copies:
            raise Unreadable(f"{args.core_def} places no {BLOCK}")
        slice_power = {run["corner"]: run["power_mw"] for run in found["pna_slice"]["runs"]}
        for run in found["pna_core"]["runs"]:
            each = (run["power_mw"] - run["own_mw"]) / copies
            if abs(each - slice_power[run["corner"]]) > COPY_TOLERANCE * slice_power[run["corner"]]:
                raise Unreadable(f"{run['folder']} counts each {BLOCK} at {each:.3f} mW, and the {BLOCK} run "
                                 f"at {run['corner_name']} gives {slice_power[run['corner']]:.3f} mW")

        # Cells simulated at the runs' clk frequency
        periods = sorted({run["period_ns"] for entry in found.values() for run in entry["runs"]})
        if len(periods) != 1:
            raise Unreadable(f"the runs time clk at {' and '.join(f'{value:g}' for value in periods)} ns, not at one period")
        clock_hz = 1e9 / periods[0]
        frequencies = {figure.get("frequency_hz") for corners in figures.values() for figure in corners.values()}
        if None in frequencies:
            raise Unreadable("a cell figure gives no frequency_hz")
        frequencies = sorted(frequencies)
        if len(frequencies) != 1:
            raise Unreadable("the cells are simulated at " + " and ".join(f"{value / 1e6:g}" for value in frequencies) + " MHz")
        frequency_hz = frequencies[0]
        if abs(frequency_hz - clock_hz) > FREQUENCY_TOLERANCE * clock_hz:
            raise Unreadable(f"the cells are simulated at {frequency_hz / 1e6:g} MHz, and the runs time clk at "
                             f"{periods[0]:g} ns ({clock_hz / 1e6:.1f} MHz)")

        slice_totals = found["pna_slice"]["totals"]
        block = {"copies": copies, "totals": slice_totals,
                 "sum": {corner: found["pna_core"]["totals"][corner] + copies * slice_totals[corner]
                         for corner in CORNERS}}
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"decap_report: cannot write the reports: {error}")
        sys.exit(1)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    commit = git_commit()
    # Both reports are written before make fails, so that a miss can be read.
    failed = []
    for level in LEVELS:
        entry = found[level]
        lines, misses = level_report(level, entry["runs"], entry["layout"], entry["rows"], entry["totals"],
                                     entry["area"], block if level == "pna_core" else None, reference, frequency_hz,
                                     commit)
        key = f"decap_{level}{args.grade_suffix}"
        listed = key in pending
        if misses and not listed:
            failed.append(f"{level} misses the bound and {args.pending} has no row {key}")
        if listed and not misses:
            failed.append(f"{level} meets the bound, so the row {key} must leave {args.pending}")
        path = out / f"decap_{level}.txt"
        path.write_text("\n".join(lines))
        worst = max(droop for droop in (miss[4] for miss in misses)) if misses else None
        state = f"open, droop up to {worst:.1f}% of VDD" if misses else "met"
        print(f"decap_report: {path}, bound {BOUND_PCT:.0f}% of VDD {state}" + (" (pending)" if listed else ""))
    for reason in failed:
        print(f"decap_report: FAIL {reason}")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="decoupling capacitance of both levels against one cycle's charge")
    commands = parser.add_subparsers(dest="command", required=True)

    cell = commands.add_parser("cell", help="simulate the supply capacitance of one kit cell")
    cell.add_argument("--netlist", required=True, help="kit SPICE or CDL file that defines the cell")
    cell.add_argument("--master", required=True)
    cell.add_argument("--corner", required=True, choices=sorted(CORNERS))
    cell.add_argument("--frequency-mhz", required=True, type=float, help="the clk frequency, where the charge is drawn")
    cell.add_argument("--work", required=True, help="folder for the deck and the simulator's log")
    cell.add_argument("--out", required=True, help="JSON file of the figure")

    report = commands.add_parser("report", help="write the report of both levels")
    report.add_argument("--slice-def", required=True)
    report.add_argument("--core-def", required=True)
    report.add_argument("--slice-run", nargs=2, required=True, metavar=("TYP_RUN", "FAST_RUN"))
    report.add_argument("--core-run", nargs=2, required=True, metavar=("TYP_RUN", "FAST_RUN"))
    report.add_argument("--cell", action="append", required=True, help="figure written by the cell command")
    report.add_argument("--lef", required=True, help="the kit's cell LEF")
    report.add_argument("--sram-cdl", required=True, help="folder of the kit's SRAM netlists")
    report.add_argument("--pending", required=True, help="open items, one key a row")
    report.add_argument("--grade-suffix", default="", help="the speed grade's suffix of the pending keys (_135)")
    report.add_argument("--out", required=True)

    args = parser.parse_args()
    command_cell(args) if args.command == "cell" else command_report(args)


if __name__ == "__main__":
    main()
