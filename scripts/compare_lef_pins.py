#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef_pins.py : pin shapes and outline of two abstracts
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_abstract(path, macro):
    """Outline and pin shapes of one macro, as {pin: {(layer, x0, y0, x1, y1)}}."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise Unreadable(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body.group(1), re.M)
    if not size:
        raise Unreadable(f"{path}: MACRO {macro} has no SIZE")
    outline = (float(size.group(1)), float(size.group(2)))

    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(body.group(1).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = set()
            continue
        if pin is None:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == pin:
            if not pins[pin]:
                raise Unreadable(f"{path}: pin {pin} has no shape")
            pin = None
            continue
        if words[0] == "PORT":
            in_port = True
            continue
        if words[0] == "END" and in_port:
            in_port = False
            continue
        if not in_port:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [word for word in words[1:] if word not in (";", "MASK")]
            if len(numbers) < 4 or layer is None:
                raise Unreadable(f"{path}: unparsed shape of pin {pin}: {line.strip()}")
            x0, y0, x1, y1 = (round(float(value), 4) for value in numbers[-4:])
            pins[pin].add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] in ("POLYGON", "VIA", "PATH"):
            raise Unreadable(f"{path}: pin {pin} has a {words[0]}, which this script does not compare")
    if not pins:
        raise Unreadable(f"{path}: MACRO {macro} has no pins")
    return outline, pins


def centre(shapes):
    xs = [(shape[1] + shape[3]) / 2 for shape in shapes]
    ys = [(shape[2] + shape[4]) / 2 for shape in shapes]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def main():
    parser = argparse.ArgumentParser(description="Pins and outline of an abstract against an earlier one")
    parser.add_argument("macro")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    try:
        outline_before, before = read_abstract(args.before, args.macro)
        outline_after, after = read_abstract(args.after, args.macro)
    except (Unreadable, OSError, ValueError) as error:
        print(f"compare_lef_pins: FAIL, cannot decide: {error}")
        sys.exit(1)

    faults = []
    if outline_before != outline_after:
        faults.append(f"outline {outline_before[0]} x {outline_before[1]} um is now "
                      f"{outline_after[0]} x {outline_after[1]} um")
    for pin in sorted(set(before) - set(after)):
        faults.append(f"pin {pin} missing")
    for pin in sorted(set(after) - set(before)):
        faults.append(f"pin {pin} added")
    moved = 0
    for pin in sorted(set(before) & set(after)):
        if before[pin] == after[pin]:
            continue
        moved += 1
        layers_before = sorted({shape[0] for shape in before[pin]})
        layers_after = sorted({shape[0] for shape in after[pin]})
        (xb, yb), (xa, ya) = centre(before[pin]), centre(after[pin])
        faults.append(f"pin {pin} changed: {len(before[pin])} shapes on {','.join(layers_before)} at "
                      f"({xb:.3f}, {yb:.3f}), now {len(after[pin])} on {','.join(layers_after)} at "
                      f"({xa:.3f}, {ya:.3f})")

    shapes = sum(len(shape_set) for shape_set in before.values())
    print(f"{'item':<20} {'before':>16} {'after':>16}  result")
    print("-" * 62)
    same_outline = outline_before == outline_after
    size_before = f"{outline_before[0]:g} x {outline_before[1]:g}"
    size_after = f"{outline_after[0]:g} x {outline_after[1]:g}"
    print(f"{'outline (um)':<20} {size_before:>16} {size_after:>16}  {'pass' if same_outline else 'FAIL'}")
    same_names = set(before) == set(after)
    print(f"{'pins':<20} {len(before):>16} {len(after):>16}  {'pass' if same_names else 'FAIL'}")
    print(f"{'pin shapes':<20} {shapes:>16} {sum(len(s) for s in after.values()):>16}  "
          f"{'pass' if not moved else 'FAIL'}")
    print("-" * 62)
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    if faults:
        print(f"compare_lef_pins: FAIL, {args.macro}: {len(faults)} differences")
        sys.exit(1)
    print(f"compare_lef_pins: PASS, {args.macro}: {len(before)} pins and the outline unchanged")


if __name__ == "__main__":
    main()
