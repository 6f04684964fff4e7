#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_corners.py : which corner sets each hold buffer
# ----------------------------------------------------------------------------
import argparse
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("slow", "fast")


class Unreadable(Exception):
    pass


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
            name, value = fields
            if value == "none":
                slacks[name] = None
                continue
            try:
                slacks[name] = float(value)
            except ValueError:
                raise Unreadable(f"{path}:{number}: slack is not a number: {value}")
    if not slacks:
        raise Unreadable(f"{path} lists no hold buffer")
    return slacks


def worst_over_modes(tables):
    """Each buffer's least slack over the modes that time it, and the
    buffers that no mode times."""
    names = set(tables[0])
    for table in tables[1:]:
        if set(table) != names:
            raise Unreadable("the modes list different hold buffers")
    worst = {}
    untimed = set()
    for name in names:
        values = [table[name] for table in tables if table[name] is not None]
        if values:
            worst[name] = min(values)
        else:
            untimed.add(name)
    if not worst:
        raise Unreadable("no hold buffer is timed in any mode")
    return worst, untimed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="name of the sign-off runs that were read")
    parser.add_argument("tables", nargs="+", help="LEVEL:CORNER=FILE, one a mode")
    args = parser.parse_args()

    grouped = defaultdict(lambda: defaultdict(list))
    try:
        for item in args.tables:
            key, _, path = item.partition("=")
            level, _, corner = key.partition(":")
            if not path or corner not in CORNERS:
                raise Unreadable(f"argument {item} is not LEVEL:slow=FILE or LEVEL:fast=FILE")
            grouped[level][corner].append(read_slacks(Path(path)))
        results = []
        for level, corners in grouped.items():
            missing = [corner for corner in CORNERS if corner not in corners]
            if missing:
                raise Unreadable(f"{level} has no table at the {', '.join(missing)} corner")
            slow, slow_untimed = worst_over_modes(corners["slow"])
            fast, fast_untimed = worst_over_modes(corners["fast"])
            if set(slow) != set(fast) or slow_untimed != fast_untimed:
                raise Unreadable(f"{level}: the corners time different hold buffers")
            slow_set = sorted(name for name in slow if slow[name] <= fast[name])
            results.append((level, len(slow) + len(slow_untimed), len(slow) - len(slow_set),
                            min(slow.values()), min(fast.values()), slow_set, sorted(slow_untimed)))
    except (OSError, Unreadable) as error:
        print(f"hold_corners: {error}", file=sys.stderr)
        return 1

    lines = [
        "Hold slack of the hold buffers by corner",
        "",
        f"Read at each buffer's output on the sign-off netlists and parasitics of {args.run},",
        "with the kit's Liberty, the func and shift constraints and no OCV derate.",
        "",
        "========== ============ ============ ============ ============== ==============",
        "Level      Hold buffers Untimed      Less at fast Least, slow ns Least, fast ns",
        "========== ============ ============ ============ ============== ==============",
    ]
    for level, count, fast_sets, least_slow, least_fast, _, untimed in results:
        lines.append(f"{level:<10} {count:>12,} {len(untimed):>12,} {fast_sets:>12,} "
                     f"{least_slow:>14.3f} {least_fast:>14.3f}")
    lines.append("========== ============ ============ ============ ============== ==============")
    for level, _, _, _, _, slow_set, untimed in results:
        if untimed:
            lines.append("")
            lines.append(f"{level}: no check of either mode reaches {', '.join(untimed[:20])}")
        if slow_set:
            lines.append("")
            lines.append(f"{level}: the slow corner sets {len(slow_set)}: {', '.join(slow_set[:20])}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    total = sum(result[1] for result in results)
    fast_total = sum(result[2] for result in results)
    untimed_total = sum(len(result[6]) for result in results)
    print(f"hold_corners: {fast_total} of {total} hold buffers have less slack at the fast corner, "
          f"{untimed_total} untimed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
