#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sim_scan_shift.py : scan shift through the top's final netlist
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
    print(f"sim_scan_shift: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the final netlists")
    parser.add_argument("--top-netlist", default="build/signoff/pna_core/layout/final.v")
    parser.add_argument("--slice-netlist", default="build/signoff/pna_slice/layout/final.v")
    parser.add_argument("--rtl-dir", default="rtl", help="RTL whose ID the netlist must read back (default: rtl)")
    parser.add_argument("--work", default="build/scan_shift")
    args = parser.parse_args()

    simulator = os.environ.get("SIM")
    if not simulator:
        fail("SIM names no simulator")

    # -- Sources ---------------------------------------------------------------

    netlists = [Path(args.top_netlist), Path(args.slice_netlist)]
    models = [KIT / "sg13g2_sram" / "verilog" / f"RM_IHPSG13_{name}_c2_bm_bist.v" for name in MACROS]
    models += [KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
               KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    bench = ROOT / "scripts" / "sim_scan_shift_tb.v"
    files = [path.resolve() for path in netlists + models + [bench]]
    control = Path(args.rtl_dir) / "pna_ctrl_core.v"
    missing = [str(path) for path in netlists + models + [control] if not path.is_file()]
    if missing:
        fail(f"cannot decide: missing {', '.join(missing)}")
    found = re.search(r"^\s*localparam\s+\[31:0\]\s+ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", control.read_text(), re.M)
    if not found:
        fail(f"cannot decide: {control} gives no ID_VALUE")
    identity = found.group(1).replace("_", "").upper()

    # -- Scan flops --------------------------------------------------------------

    # Every scan flop of the top and of each slice copy must lie on a chain,
    # but the spare flops, which stay out of the chains.
    top_text = netlists[0].read_text(errors="replace")
    block_text = netlists[1].read_text(errors="replace")
    block = re.search(r"^\s*module\s+(\w+)", block_text, re.M)
    copies = len(re.findall(rf"^\s*{block.group(1)}\s+\S+\s*\(", top_text, re.M)) if block else 0
    flop = r"^\s*sg13g2_sdf\w*\s+(?!\\?spare_)\S"
    top_flops = len(re.findall(flop, top_text, re.M))
    block_flops = len(re.findall(flop, block_text, re.M))
    scan_flops = top_flops + copies * block_flops

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))

    # -- Run -------------------------------------------------------------------

    # The netlists run from unknown states with the cells' timing off.
    command = shlex.split(simulator) + [str(work / "files.f"), "sim_scan_shift_tb", f"+id={identity}"]
    log = work / "sim.log"
    with open(log, "w") as stream:
        run = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=work)
    text = log.read_text(errors="replace")

    # -- Result ----------------------------------------------------------------

    shown = [line for line in text.splitlines()
             if re.match(r"^(chain  clock|\s*\d+\s+(clk|pclk)\s)", line) or line.startswith(("stages shifted", "ID read"))]
    print("\n".join(shown))
    shifted = re.search(r"^stages shifted: (\d+)", text, re.M)
    stages = int(shifted.group(1)) if shifted else 0
    print(f"scan flops in the netlists: {scan_flops} (top {top_flops}, {copies} x {block_flops} in the slice)")
    verdict = re.findall(r"^RESULT (PASS|FAIL)(.*)$", text, re.M)
    print(f"read: {args.top_netlist}, {args.slice_netlist}, the kit's cell and SRAM models, ID {identity} from {control}")
    print(f"not checked: capture; the cells' timing (the netlists run without delays); log in {log}")
    if run.returncode != 0 or len(verdict) != 1 or verdict[0][0] != "PASS":
        fail(verdict[-1][1].strip(": ") if verdict else f"the simulator ended with {run.returncode} and no result, see {log}")
    if stages != scan_flops:
        fail(f"{stages} stages shifted, but the netlists hold {scan_flops} scan flops")
    print(f"sim_scan_shift: PASS{verdict[0][1]}")


if __name__ == "__main__":
    main()
