#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# em_ir_grades.py : EM and IR figures of the speed grades side by side
# ----------------------------------------------------------------------------
# Reads the EM and IR reports at both corners (scripts/em_ir_report.py, as
# make reports-fast writes them) of each grade, takes each grade's clk period
# from the power check of its typical sign-off run, and writes the power,
# the static drop of both levels added, the electromigration figures of
# each layer and the taps' wires of the grades side by side. Its last section
# estimates, for each grade, the clk frequency at which the worst EM figure
# and the worst IR figure would reach their limits.
#
# Any missing report, section, run or period, and any line of a table that
# it cannot read, ends it with exit status 1.
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("pna_slice", "pna_core")
EM_LIMIT_PCT = 100.0  # use is given against the derated limit itself
NUMBER = r"[-+]?\d+(?:\.\d+)?"


class Unreadable(Exception):
    pass


def sections(text, path):
    """Body lines of each numbered section, keyed by its number."""
    found = {}
    current = None
    for line in text.splitlines():
        head = re.match(r"^(\d+)\. \S", line)
        if head:
            current = int(head[1])
            found[current] = [line]
        elif current is not None:
            found[current].append(line)
    for number in (1, 2, 3, 4, 5):
        if number not in found:
            raise Unreadable(f"{path} has no section {number}")
    return found


def table_rows(lines, header, stop, path, what):
    """Non-empty lines after the line that starts with header, up to the
    first empty line or a line that starts with stop."""
    start = next((i for i, line in enumerate(lines) if line.startswith(header)), None)
    if start is None:
        raise Unreadable(f"{path}: {what}: no table headed '{header}'")
    rows = []
    for line in lines[start + 1:]:
        if not line.strip() or (stop and line.startswith(stop)):
            break
        rows.append(line)
    if not rows:
        raise Unreadable(f"{path}: {what}: the table is empty")
    return rows


def read_report(path):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    text = path.read_text()
    parts = sections(text, path)
    report = {"path": path}

    # 1. the runs read, one a corner
    runs = {}
    for line in table_rows(parts[1], "corner", None, path, "runs read"):
        fields = line.split()
        if len(fields) != 4:
            raise Unreadable(f"{path}: runs read: unread line '{line}'")
        runs[fields[0]] = Path(fields[3])
    corners = list(runs)
    if len(corners) != 2 or not corners[0].startswith("typ") or not corners[1].startswith("fast"):
        raise Unreadable(f"{path}: runs read: expected a typical and a fast corner, found {corners}")
    report["corners"] = corners
    report["runs"] = runs

    # 2. power of the workload
    power = {}
    for line in parts[2]:
        row = re.match(rf"^(total mW|current a rail mA)\s+({NUMBER})\s+({NUMBER})\s*$", line)
        if row:
            power[row[1]] = (float(row[2]), float(row[3]))
    for key in ("total mW", "current a rail mA"):
        if key not in power:
            raise Unreadable(f"{path}: power: no row '{key}'")
    report["power"] = power

    # 3. both levels' drops added
    drop = {}
    for line in table_rows(parts[3], "rail   corner            pna_core %", None, path, "drops added"):
        row = re.match(rf"^(VDD|VSS)\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(pass|fail)\b", line)
        if not row:
            raise Unreadable(f"{path}: drops added: unread line '{line}'")
        drop[(row[1], row[2])] = {"core": float(row[3]), "slice": float(row[4]),
                                  "sum": float(row[5]), "budget": float(row[6])}
    if len(drop) != 4:
        raise Unreadable(f"{path}: drops added: {len(drop)} rows, expected 4")
    report["drop"] = drop

    # 4. electromigration of each layer
    em = {}
    for line in table_rows(parts[4], "layer         limit", None, path, "electromigration"):
        row = re.match(rf"^(\S+)\s+{NUMBER}\s+\S+\s+\d+\s+{NUMBER}\s+({NUMBER})%\s+(\d+)\s+{NUMBER}\s+({NUMBER})%\s+(\d+)\s*$", line)
        if not row:
            raise Unreadable(f"{path}: electromigration: unread line '{line}'")
        em[row[1]] = (float(row[2]), float(row[4]))
    report["em"] = em

    # 5. current of the taps against each wire or via array it passes; a
    # tap's further wires stand on lines of their own below it
    taps = []
    rail = place = None
    for line in table_rows(parts[5], "rail   at um", None, path, "taps"):
        row = re.match(rf"^(VDD|VSS)\s+\((.+?)\)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(.+?)\s+{NUMBER}\s+({NUMBER})%\s+({NUMBER})%\s*$", line)
        more = re.match(rf"^\s+(\S.*?)\s+{NUMBER}\s+({NUMBER})%\s+({NUMBER})%\s*$", line)
        total = re.match(rf"^(VDD|VSS)\s+sum\s+{NUMBER}\s+{NUMBER}\s*$", line)
        if row:
            rail, place = row[1], row[2]
            taps.append((rail, place, row[3].strip(), float(row[4]), float(row[5])))
        elif more and rail:
            taps.append((rail, place, more[1].strip(), float(more[2]), float(more[3])))
        elif not total:
            raise Unreadable(f"{path}: taps: unread line '{line}'")
    if not taps:
        raise Unreadable(f"{path}: taps: no tap rows")
    report["taps"] = taps
    return report


def clock_mhz(run, path):
    """clk frequency that the power check of a run signs off, from its report."""
    report_path = run / "report.json"
    if not report_path.is_file():
        raise Unreadable(f"{path} names the run {run}, which has no report.json")
    report = json.loads(report_path.read_text())
    power = report.get("checks", {}).get("power")
    if not power:
        raise Unreadable(f"{report_path} holds no power check")
    items = {item.get("name"): item.get("text", "") for item in power.get("items", [])}
    period = re.search(r"signs it off at\s+([\d.]+)\s*ns", items.get("period/clk", ""))
    if not period:
        raise Unreadable(f"the power check in {report_path} gives no clk period")
    return 1000.0 / float(period[1])


def read_grade(folder):
    folder = Path(folder)
    reports = {level: read_report(folder / f"em_ir_{level}.txt") for level in LEVELS}
    mhz = {level: clock_mhz(reports[level]["runs"][reports[level]["corners"][0]], reports[level]["path"])
           for level in LEVELS}
    if abs(mhz["pna_slice"] - mhz["pna_core"]) > 0.01:
        raise Unreadable(f"{folder}: the slice's run is at {mhz['pna_slice']:.2f} MHz and the top's at "
                         f"{mhz['pna_core']:.2f} MHz")
    if reports["pna_slice"]["drop"] != reports["pna_core"]["drop"]:
        raise Unreadable(f"{folder}: the two levels' reports add different drops")
    return {"folder": folder, "mhz": mhz["pna_core"], "reports": reports}


def worst_em(report):
    """Worst use of the derated limit over layers, taps' wires and corners."""
    worst = (-1.0, "", "")
    for layer, uses in report["em"].items():
        for corner, use in zip(report["corners"], uses):
            worst = max(worst, (use, f"{layer}", corner))
    for rail, place, wire, *uses in report["taps"]:
        for corner, use in zip(report["corners"], uses):
            worst = max(worst, (use, f"{rail} tap ({place}) {wire.split(',')[0]}", corner))
    return worst


def git_commit():
    try:
        found = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        return found.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (not a git checkout)"


def write(grades, out):
    labels = [f"{grade['mhz']:.1f} MHz" for grade in grades]
    first = grades[0]["reports"]["pna_core"]
    corners = first["corners"]
    lines = ["EM and IR of the speed grades", "=============================", "",
             f"written by scripts/em_ir_grades.py at commit {git_commit()}", "",
             "1. Reports read", ""]
    lines.append(f"{'grade':<12} {'clk MHz':>8}  folder")
    for label, grade in zip(labels, grades):
        lines.append(f"{label:<12} {grade['mhz']:>8.2f}  {grade['folder']}")
    lines.append("")
    lines.append("The clk frequency is the one that the power check of each grade's typical")
    lines.append("sign-off run signs off. Every figure below is at the peak workload.")
    lines.append("")

    lines += ["2. Power of the workload", ""]
    head = f"{'level':<10} {'corner':<17}" + "".join(f"{label + ' mW':>16}" for label in labels)
    lines.append(head)
    for level in LEVELS:
        for index, corner in enumerate(corners):
            values = "".join(f"{grade['reports'][level]['power']['total mW'][index]:>16.2f}" for grade in grades)
            lines.append(f"{level:<10} {corner:<17}{values}")
    lines.append("")

    lines += ["3. Static IR drop of both levels added at 1.25 x", ""]
    lines.append(f"{'rail':<5} {'corner':<17}" + "".join(f"{label + ' %':>16}" for label in labels) + f"{'budget %':>10}")
    for rail in ("VDD", "VSS"):
        for corner in corners:
            values = "".join(f"{grade['reports']['pna_core']['drop'][(rail, corner)]['sum']:>16.3f}" for grade in grades)
            budget = first["drop"][(rail, corner)]["budget"]
            lines.append(f"{rail:<5} {corner:<17}{values}{budget:>10.2f}")
    lines.append("")

    lines += ["4. Electromigration at 1.25 x, worst use of the derated limit", ""]
    lines.append(f"{'level':<10} {'layer':<10} {'corner':<17}" + "".join(f"{label + ' %':>16}" for label in labels))
    for level in LEVELS:
        for layer in grades[0]["reports"][level]["em"]:
            for index, corner in enumerate(corners):
                cells = []
                for grade in grades:
                    uses = grade["reports"][level]["em"].get(layer)
                    cells.append(f"{uses[index]:>16.1f}" if uses else f"{'absent':>16}")
                lines.append(f"{level:<10} {layer:<10} {corner:<17}" + "".join(cells))
    lines.append("")
    lines.append("Use is against the derated limit, 60% of the technology LEF's DC limit,")
    lines.append("so the limit is reached at 100%.")
    lines.append("")

    lines += ["5. Clock at which the worst figure would reach its limit (estimate)", ""]
    lines.append(f"{'grade':<12} {'figure':<30} {'where':<42} {'value':>8} {'limit':>8} {'estimate MHz':>13}")
    for label, grade in zip(labels, grades):
        mhz = grade["mhz"]
        for level in LEVELS:
            use, where, corner = worst_em(grade["reports"][level])
            lines.append(f"{label:<12} {'EM, ' + level:<30} {(where + ', ' + corner)[:42]:<42} "
                         f"{use:>7.1f}% {EM_LIMIT_PCT:>7.0f}% {mhz * EM_LIMIT_PCT / use:>13.0f}")
        drops = grade["reports"]["pna_core"]["drop"]
        (rail, corner), worst = max(drops.items(), key=lambda item: item[1]["sum"] / item[1]["budget"])
        lines.append(f"{label:<12} {'IR, both levels added':<30} {rail + ', ' + corner:<42} "
                     f"{worst['sum']:>7.3f}% {worst['budget']:>7.2f}% {mhz * worst['budget'] / worst['sum']:>13.0f}")
    lines.append("")
    lines.append("Estimate: each figure is taken to grow in proportion to the clk frequency,")
    lines.append("f x limit / figure, from the figures measured at that grade. Leakage does")
    lines.append("not grow with the clock, so the frequencies are somewhat low. The estimate")
    lines.append("keeps the grade's layout, workload and activity per cycle, and leaves out")
    lines.append("timing: each grade's setup slack bounds its clock well below these figures.")
    lines.append("")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="EM and IR figures of the speed grades side by side")
    parser.add_argument("--grade", action="append", required=True, metavar="FOLDER",
                        help="folder with em_ir_pna_slice.txt and em_ir_pna_core.txt at both corners; "
                             "one for each grade, slowest first")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()
    try:
        grades = [read_grade(folder) for folder in args.grade]
    except Unreadable as error:
        print(f"em_ir_grades: {error}", file=sys.stderr)
        return 1
    write(grades, args.out)
    print(f"em_ir_grades: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
