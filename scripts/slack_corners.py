#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_corners.py : worst slack of each kind at every corner, runs side by side
# ----------------------------------------------------------------------------
# Reads the slack check of whole sign-off runs (report.json) and writes a
# reStructuredText table of the worst setup, hold, output and reset slack of
# one mode at each corner, one column a run. A run without a slack check, an
# item that is missing or a figure that it cannot read ends it with exit
# status 1.
import argparse
import json
import re
import sys
from pathlib import Path

KINDS = ("setup", "hold", "output_setup", "output_hold", "recovery", "removal")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


class Unreadable(Exception):
    pass


def slacks(folder, mode):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("slack")
    if not check:
        raise Unreadable(f"{path} holds no slack check")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        parts = name.split("/")
        if len(parts) != 3 or parts[1] != mode or parts[0] not in KINDS:
            continue
        value = re.match(r"\s*([-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) ns", item.get("text", ""))
        if not value:
            raise Unreadable(f"{path}: {name}: unread figure '{item.get('text', '')}'")
        found[(parts[0], parts[2])] = float(value[1])
    return report.get("name", str(folder)), found


def main():
    parser = argparse.ArgumentParser(description="worst slack of each kind at every corner of whole sign-off runs")
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER", help="a column's label and its run folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--kinds", default="setup,hold", help="kinds of slack, with commas between them")
    args = parser.parse_args()
    kinds = args.kinds.split(",")
    columns = []
    try:
        for entry in args.runs:
            label, _, folder = entry.partition("=")
            if not folder:
                raise Unreadable(f"'{entry}' is not LABEL=FOLDER")
            name, found = slacks(folder, args.mode)
            for kind in kinds:
                for corner in CORNERS:
                    if (kind, corner) not in found:
                        raise Unreadable(f"{folder}: no {kind}/{args.mode}/{corner} item")
            columns.append((label, found))
    except Unreadable as error:
        print(f"slack_corners: {error}", file=sys.stderr)
        return 1
    width = max(12, *(len(label) for label, _ in columns))
    first = 28
    rule = "=" * first + " " + " ".join("=" * width for _ in columns)
    print(rule)
    print(f"{'Slack in ' + args.mode + ', ns':<{first}} " + " ".join(f"{label:>{width}}" for label, _ in columns))
    print(rule)
    for kind in kinds:
        for corner in CORNERS:
            row = f"{kind.replace('_', ' ') + ', ' + corner.split('_')[0]:<{first}} "
            row += " ".join(f"{found[(kind, corner)]:>+{width}.3f}" for _, found in columns)
            print(row)
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
