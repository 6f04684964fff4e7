# ----------------------------------------------------------------------------
# pin_table.py : signal pin table of a placed DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="signal pins of a DEF as a table")
    parser.add_argument("layout", help="placed DEF")
    parser.add_argument("--source", required=True, help="what the DEF is, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.layout).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        fail(f"{args.layout} has no UNITS or PINS section")
    scale = float(units.group(1))

    # -- Pins ------------------------------------------------------------------

    rows = []
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        fail(f"{len(entries)} pins read, the section declares {section.group(1)}")
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                           r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(ports) != 1:
            fail(f"pin {name}: {len(ports)} shapes, one expected")
        layer, x0, y0, x1, y1, x, y, orient = ports[0]
        if orient != "N":
            fail(f"pin {name}: orientation {orient}, only N is read")
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        rows.append((name, layer, (x + (x0 + x1) / 2) / scale, (y + (y0 + y1) / 2) / scale,
                     (x1 - x0) / scale, (y1 - y0) / scale))

    # -- Table -----------------------------------------------------------------

    with open(args.out, "w") as out:
        out.write(f"# {args.out.split('/')[-1]} : signal pins, written by scripts/pin_table.py from {args.source}\n")
        out.write("pin,layer,x_um,y_um,width_um,height_um\n")
        for row in sorted(rows):
            out.write("%s,%s,%.3f,%.3f,%.3f,%.3f\n" % row)
    print(f"pin_table: {len(rows)} signal pins of {args.layout} in {args.out}")


if __name__ == "__main__":
    main()
