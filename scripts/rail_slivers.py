#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rail_slivers.py : narrow rail slices in the IR solver's grid model
# ----------------------------------------------------------------------------
import argparse
import csv
import re
import sys
from bisect import bisect_left
from collections import defaultdict

LAYER = "Metal1"
SHOWN = 10


class Unreadable(Exception):
    pass


# -- LEF -----------------------------------------------------------------------

def read_lef(paths, layer):
    """Size and supply pin rectangles on one layer of every macro."""
    macros = {}
    for path in paths:
        name = use = None
        in_port = on_layer = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "POWER": [], "GROUND": []}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    use = None
                elif words[0] == "USE" and len(words) > 1:
                    use = words[1]
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "END" and in_port and len(words) == 1:
                    in_port = on_layer = False
                elif words[0] == "LAYER" and in_port:
                    on_layer = words[1] == layer
                elif words[0] == "RECT" and in_port and on_layer and use in ("POWER", "GROUND"):
                    values = [float(word) for word in words[1:5]]
                    macros[name][use].append(values)
    if not macros:
        raise Unreadable("no MACRO in the LEF files")
    return macros


# -- DEF -----------------------------------------------------------------------

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
RAIL = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+FOLLOWPIN\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path, layer):
    units = None
    components = []
    rails = defaultdict(list)
    section = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = COMPONENT.match(line)
                if match:
                    components.append(match.groups())
                elif "UNPLACED" not in line:
                    raise Unreadable(f"unparsed component line: {line.strip()}")
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = RAIL.search(line)
                if match and match.group(1) == layer:
                    width, x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
                    if y0 != y1:
                        raise Unreadable(f"rail of {net} is not horizontal: {line.strip()}")
                    rails[net].append((min(x0, x1), max(x0, x1), y0, width))
    if units is None:
        raise Unreadable(f"{path} has no UNITS line")
    if not components:
        raise Unreadable(f"{path} has no placed components")
    if not rails:
        raise Unreadable(f"{path} has no {layer} followpin rails")
    return units, components, rails


def place(rect, origin, size, orient):
    x, y = origin
    width, height = size
    x0, y0, x1, y1 = rect
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orient == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orient == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    raise Unreadable(f"orientation {orient} is not handled")


# -- Slices --------------------------------------------------------------------

def pin_shapes(components, macros, units, use):
    """Supply pin rectangles in nm, with their instance."""
    shapes = []
    for name, master, x, y, orient in components:
        if master not in macros:
            raise Unreadable(f"{name} ({master}) is in no LEF file")
        macro = macros[master]
        if not macro[use]:
            continue
        origin = (int(x) / units, int(y) / units)
        for rect in macro[use]:
            placed = place(rect, origin, macro["size"], orient)
            shapes.append((tuple(round(value * 1000) for value in placed), name))
    return shapes


def rail_slices(rail, shapes):
    """Cut the rail and the pin shapes on it into vertical slices at the
    outline's corners, as the solver does on a horizontal layer, and give
    each slice the path that the current takes across it."""
    x_low, x_high, y, width = rail
    rail_low, rail_high = y - width // 2, y + width // 2
    rects = [((x_low, rail_low, x_high, rail_high), "rail")]
    rects += [(rect, name) for rect, name in shapes
              if rect[1] <= rail_high and rect[3] >= rail_low and rect[2] > x_low and rect[0] < x_high]
    edges = sorted({x for rect, _ in rects for x in (rect[0], rect[2]) if x_low <= x <= x_high})
    waiting = sorted(rects, key=lambda item: item[0][0])
    active = []
    pieces = []
    for left, right in zip(edges, edges[1:]):
        while waiting and waiting[0][0][0] <= left:
            active.append(waiting.pop(0))
        active = [item for item in active if item[0][2] >= right]
        low = min(rect[1] for rect, _ in active)
        high = max(rect[3] for rect, _ in active)
        names = {name for _, name in active if name != "rail"}
        if pieces and pieces[-1][2:4] == (low, high):
            pieces[-1] = (pieces[-1][0], right, low, high, pieces[-1][4] | names)
        else:
            pieces.append((left, right, low, high, names))
    slices = []
    for index in range(1, len(pieces) - 1):
        left, right, low, high, names = pieces[index]
        before, after = pieces[index - 1], pieces[index + 1]
        entry = (max(low, before[2]) + min(high, before[3])) // 2
        exit_ = (max(low, after[2]) + min(high, after[3])) // 2
        slices.append({"x0": left, "x1": right, "y": y, "entry": entry, "exit": exit_,
                       "width": right - left, "rise": abs(exit_ - entry), "cells": sorted(names)})
    return slices


# -- Solver currents -----------------------------------------------------------

def read_currents(path, layer):
    currents = {}
    with open(path) as current_file:
        rows = csv.reader(current_file)
        header = next(rows, None)
        if not header or len(header) != 7:
            raise Unreadable(f"{path} has no current header")
        for row in rows:
            if len(row) != 7:
                raise Unreadable(f"unparsed line in {path}: {row}")
            if row[0] != layer or row[3] != layer:
                continue
            ends = tuple(sorted(((round(float(row[1]) * 1000), round(float(row[2]) * 1000)),
                                 (round(float(row[4]) * 1000), round(float(row[5]) * 1000)))))
            currents[ends] = abs(float(row[6]))
    if not currents:
        raise Unreadable(f"{path} holds no {layer} resistor")
    return currents


def slice_current(item, currents):
    ends = tuple(sorted(((item["x0"], item["entry"]), (item["x1"], item["exit"]))))
    return currents.get(ends)


# -- Report --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--use", choices=("POWER", "GROUND"), required=True)
    parser.add_argument("--currents", help="current file of the IR solver for the net")
    parser.add_argument("--sheet", type=float, default=0.135, help="ohm per square of the layer")
    parser.add_argument("--min-ohms", type=float, default=1.0)
    parser.add_argument("--layer", default=LAYER)
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef, args.layer)
        units, components, rails = read_def(args.def_file, args.layer)
        if args.net not in rails:
            raise Unreadable(f"net {args.net} has no {args.layer} rails")
        shapes = pin_shapes(components, macros, units, args.use)
        currents = read_currents(args.currents, args.layer) if args.currents else None
    except (OSError, Unreadable, ValueError) as error:
        print(f"rail_slivers: {error}", file=sys.stderr)
        return 1

    scale = 1000.0 / units
    rails_nm = [tuple(round(value * scale) for value in rail) for rail in rails[args.net]]
    by_centre = defaultdict(list)
    for rect, name in shapes:
        by_centre[(rect[1] + rect[3]) // 2].append((rect, name))
    rail_ys = sorted({rail[2] for rail in rails_nm})
    nearby = defaultdict(list)
    for centre, group in by_centre.items():
        index = bisect_left(rail_ys, centre)
        for rail_y in rail_ys[max(0, index - 2):index + 2]:
            nearby[rail_y].extend(group)

    found = []
    for rail in rails_nm:
        for item in rail_slices(rail, nearby[rail[2]]):
            ohms = args.sheet * item["rise"] / item["width"]
            if ohms < args.min_ohms:
                continue
            item["ohms"] = ohms
            item["amps"] = slice_current(item, currents) if currents else None
            found.append(item)

    # Beside a via stack the solver puts the cut nodes on the path across a
    # slice, so no single resistor spans it. Such slices are listed apart.
    unmatched = []
    if currents:
        unmatched = [item for item in found if item["amps"] is None]
        found = [item for item in found if item["amps"] is not None]
        found.sort(key=lambda item: item["ohms"] * item["amps"], reverse=True)
        unmatched.sort(key=lambda item: item["ohms"], reverse=True)
    else:
        found.sort(key=lambda item: item["ohms"], reverse=True)

    print(f"{args.def_file}, net {args.net}: {len(rails_nm)} rails, "
          f"{len(found) + len(unmatched)} slices of {args.min_ohms:g} ohm or more")
    if unmatched:
        print(f"{len(unmatched)} of them with no single solver resistor across, "
              f"listed last without current")
    print()
    print(f"{'x0 um':>9} {'x1 um':>9} {'rail y um':>10} {'width um':>9} {'path um':>8} "
          f"{'ohm':>8} {'uA':>8} {'mV':>7}  cells")
    for item in found[:SHOWN] + unmatched[:SHOWN]:
        amps = item["amps"]
        current = f"{amps * 1e6:8.2f}" if amps is not None else f"{'-':>8}"
        drop = f"{amps * item['ohms'] * 1e3:7.3f}" if amps is not None else f"{'-':>7}"
        print(f"{item['x0'] / 1000:9.3f} {item['x1'] / 1000:9.3f} {item['y'] / 1000:10.3f} "
              f"{item['width'] / 1000:9.3f} {item['rise'] / 1000:8.3f} {item['ohms']:8.1f} "
              f"{current} {drop}  {' '.join(item['cells'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
