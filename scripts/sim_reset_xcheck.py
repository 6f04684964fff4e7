#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sim_reset_xcheck.py : four-state reset run of pna_core RTL
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MACROS = ["1P_512x32", "1P_512x64", "1P_256x32", "2P_256x32"]


def fail(message):
    print(f"sim_reset_xcheck: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset run of the core RTL")
    parser.add_argument("--work", default="build/reset_xcheck", help="folder for the run")
    parser.add_argument("--samples", help="sample words, one hex word a line (default: tests/cases/samples.hex if present)")
    parser.add_argument("--rtl", help="a file that lists the RTL files (default: RTL_DIR/*.v)")
    parser.add_argument("--rtl-dir", default="rtl", help="folder of the RTL files (default: rtl)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("plusargs", nargs="*", help="more plusargs for the testbench, such as +skip_reset")
    args = parser.parse_args()

    simulator = os.environ.get("SIM")
    if not simulator:
        fail("SIM names no simulator")

    # -- Sources ---------------------------------------------------------------

    if args.rtl:
        listed = Path(args.rtl).read_text().split() if Path(args.rtl).is_file() else []
        sources = [Path(name) if Path(name).is_absolute() else ROOT / name for name in listed]
    else:
        rtl_dir = Path(args.rtl_dir) if Path(args.rtl_dir).is_absolute() else ROOT / args.rtl_dir
        sources = sorted(rtl_dir.glob("*.v"))
    memory_models = [KIT / "sg13g2_sram" / "verilog" / f"RM_IHPSG13_{name}_c2_bm_bist.v" for name in MACROS]
    memory_models += [KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                      KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    cell_models = [KIT / "sg13g2_stdcell" / "verilog" / name for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    bench = ROOT / "scripts" / "sim_reset_xcheck_tb.v"
    files = sources + memory_models + cell_models + [bench]
    missing = [str(path) for path in files if not path.is_file()]
    if not sources or missing:
        fail(f"missing sources: {', '.join(missing) or f'{args.rtl_dir}/*.v'}")

    samples = Path(args.samples) if args.samples else ROOT / "tests" / "cases" / "samples.hex"
    plusargs = list(args.plusargs)
    if samples.is_file():
        plusargs.append(f"+samples={samples.resolve()}")
    elif args.samples:
        fail(f"missing sample file {samples}")

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))

    # -- Run -------------------------------------------------------------------

    # The cell models' timing checks are off: only the logic of the clock
    # gate cell is wanted here.
    command = shlex.split(simulator) + [str(work / "files.f"), "sim_reset_xcheck_tb"] + plusargs
    log = work / "sim.log"
    with open(log, "w") as stream:
        run = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=work,
                             env=dict(os.environ, SIM_SEED=str(args.seed)))
    text = log.read_text(errors="replace")

    # -- Result ----------------------------------------------------------------

    table = [line for line in text.splitlines()
             if re.match(r"^(output|apb_\w+|irq|status\[8:0\])\s", line) or line.startswith(("first unknown", "reset:", "samples:", "ID read"))]
    print("\n".join(table))
    verdict = re.findall(r"^RESULT (PASS|FAIL)(.*)$", text, re.M)
    print(f"read: {args.rtl or f'{args.rtl_dir}/*.v'}, the kit's SRAM and cell models, {samples if samples.is_file() else 'a generated sample stream'}")
    print(f"not checked: scan_out (scan is off in this run); log in {log}")
    if run.returncode != 0 or len(verdict) != 1 or verdict[0][0] != "PASS":
        reason = verdict[-1][1].strip(": ") if verdict else f"the simulator ended with {run.returncode} and no result, see {log}"
        fail(reason)
    print(f"sim_reset_xcheck: PASS{verdict[0][1]}")


if __name__ == "__main__":
    main()
