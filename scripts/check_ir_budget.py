#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ir_budget.py : IR drop of both levels against the shared budget
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

SCALE = 1.25
TOTAL = 2.0
SHARES = {"pna_core": 1.25, "pna_slice": 0.75}


class Unreadable(Exception):
    pass


def drops(report_path, name):
    """Drop in percent of the supply for each rail from the run's ir check, and its power check's clk period."""
    if not report_path.is_file():
        raise Unreadable(f"missing {report_path}")
    report = json.loads(report_path.read_text())
    # A configuration that includes the level's own (pna_slice_fast_power,
    # say) is a run of that level.
    found_name = report.get("name") or ""
    if found_name != name and not found_name.startswith(name + "_"):
        raise Unreadable(f"{report_path} is the report of {found_name!r}, not {name}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Unreadable(f"{report_path} holds no ir check")
    if check.get("status") in ("n/a", "error"):
        raise Unreadable(f"the ir check of {name} has status {check.get('status')}")
    found = {}
    for item in check.get("items", []):
        rail = re.fullmatch(r"drop/(.+)", item.get("name", ""))
        if not rail:
            continue
        value = re.match(r"\s*([-+]?\d[\d.]*(?:[eE][-+]?\d+)?)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise Unreadable(f"{name} {item['name']}: {item.get('text')}")
        found[rail[1]] = float(value[1])
    if not found:
        raise Unreadable(f"the ir check of {name} gives no drop per rail")

    power = report.get("checks", {}).get("power")
    if not power:
        raise Unreadable(f"{report_path} holds no power check")
    items = {item.get("name"): item.get("text", "") for item in power.get("items", [])}
    period = re.search(r"signs it off at\s+([\d.]+)\s*ns", items.get("period/clk", ""))
    if not period:
        raise Unreadable(f"the power check of {name} gives no clk period")
    return found, float(period[1])


def main():
    parser = argparse.ArgumentParser(description="IR drop budget across the two levels")
    parser.add_argument("--reports", default="build/signoff", help="folder of NAME/report.json")
    parser.add_argument("--core", help="run folder of pna_core (default: REPORTS/pna_core)")
    parser.add_argument("--slice", help="run folder of pna_slice (default: REPORTS/pna_slice)")
    args = parser.parse_args()

    folders = {"pna_core": args.core, "pna_slice": args.slice}
    read = [Path(folders[name] or Path(args.reports) / name) / "report.json" for name in SHARES]
    try:
        levels, periods = {}, {}
        for name, path in zip(SHARES, read):
            levels[name], periods[name] = drops(path, name)
        # Both runs must be of one speed grade, since their drops add.
        if periods["pna_core"] != periods["pna_slice"]:
            raise Unreadable(f"{read[0]} runs clk at {periods['pna_core']:g} ns, "
                             f"{read[1]} at {periods['pna_slice']:g} ns")
        rails = sorted(set(levels["pna_core"]) | set(levels["pna_slice"]))
        lost = [f"{rail} in {name}" for rail in rails for name in SHARES if rail not in levels[name]]
        if lost:
            raise Unreadable("no drop for " + ", ".join(lost))
    except (Unreadable, OSError, ValueError) as error:
        print(f"check_ir_budget: FAIL, cannot decide: {error}")
        sys.exit(1)

    print(f"drops at {SCALE} x the sign-off run's power, in % of the supply")
    print()
    print(f"{'rail':<8} {'level':<12} {'measured':>9} {'at 1.25x':>9} {'budget':>8}  result")
    print("-" * 58)
    misses = 0
    for rail in rails:
        for name, share in SHARES.items():
            scaled = SCALE * levels[name][rail]
            ok = scaled <= share
            misses += not ok
            print(f"{rail:<8} {name:<12} {levels[name][rail]:>9.3f} {scaled:>9.3f} {share:>8.2f}  {'pass' if ok else 'FAIL'}")
        measured = levels["pna_core"][rail] + levels["pna_slice"][rail]
        scaled = SCALE * measured
        ok = scaled <= TOTAL
        misses += not ok
        print(f"{rail:<8} {'both':<12} {measured:>9.3f} {scaled:>9.3f} {TOTAL:>8.2f}  {'pass' if ok else 'FAIL'}")
    print("-" * 58)
    print("read: " + ", ".join(str(path) for path in read))
    print("not checked: where on the die the two worst drops lie; they are added as if they met")
    if misses:
        print(f"check_ir_budget: FAIL, {misses} budgets missed")
        sys.exit(1)
    print(f"check_ir_budget: PASS, {3 * len(rails)} budgets met")


if __name__ == "__main__":
    main()
