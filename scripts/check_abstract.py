#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract.py : LEF abstract against netlist, layout and pin plan
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

TECH_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"

# Each level: the edge and layers of its signal pins by port pattern (first
# match wins), and the layer, count and edges of each supply pin's shapes.
TARGETS = {
    "pna_slice": {
        "sides": [("*", "east")],
        "signal_layers": {"Metal3"},
        "supply": {"VDD": ("TopMetal1", None, None), "VSS": ("TopMetal1", None, None)},
    },
    "pna_core": {
        "sides": [("clk", "west"), ("rst_n", "west"), ("smp_valid", "west"), ("smp_data*", "west"),
                  ("*", "east")],
        "signal_layers": {"Metal3", "Metal5"},
        "supply": {"VDD": ("TopMetal2", 6, {"north": 3, "south": 3}),
                   "VSS": ("TopMetal2", 6, {"north": 3, "south": 3})},
    },
}


class Unreadable(Exception):
    pass


def routing_layers(path):
    """Names of the routing layers of the technology LEF."""
    layers = []
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and name:
            layers.append(name)
        elif words[:1] == ["END"] and name and words[1:2] == [name]:
            name = None
    if not layers:
        raise Unreadable(f"no routing layer in {path}")
    return layers


def read_lef(path, design):
    """Size, pins (direction, use, shapes) and obstructions of the design's macro."""
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}$", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path} holds no MACRO {design}")
    body = macro[1]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"MACRO {design} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin[2])
        use = re.search(r"USE (\S+) ;", pin[2])
        shapes = []
        layer = None
        for line in pin[2].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    raise Unreadable(f"pin {pin[1]}: unreadable line {line.strip()}")
                shapes.append((layer, *map(float, words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise Unreadable(f"pin {pin[1]}: {words[0]} shapes are not read")
        pins[pin[1]] = {"direction": direction[1] if direction else None,
                        "use": use[1] if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    if block:
        layer = None
        for line in block[1].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                obstructions.setdefault(layer, []).append(tuple(map(float, words[1:5])))
            elif words:
                raise Unreadable(f"OBS: unread line {line.strip()}")
    return float(size[1]), float(size[2]), pins, obstructions


def read_ports(path, design):
    """Bit names and directions of the module's ports in a netlist."""
    text = path.read_text()
    module = re.search(rf"^module {re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Unreadable(f"{path} holds no module {design}")
    ports = {}
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                           module[2], re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = kind.upper()
        else:
            ports[name] = kind.upper()
    if not ports:
        raise Unreadable(f"module {design} in {path} declares no ports")
    return ports


def used_layers(path, names):
    """Routing layers that carry wires, vias or pins in a DEF."""
    used = set()
    keyword = re.compile(r"(?:ROUTED|FIXED|COVER|NEW|LAYER|RECT|POLYGON)\s+(\S+)")
    section = None
    with open(path) as layout:
        for line in layout:
            if line.startswith(("PINS ", "NETS ", "SPECIALNETS ")):
                section = line.split()[0]
            elif line.startswith("END ") and section and line.split()[1] == section:
                section = None
            elif section:
                for layer in keyword.findall(line):
                    if layer in names:
                        used.add(layer)
    if not used:
        raise Unreadable(f"no routed layer found in {path}")
    return used


def edges(shape, width, height):
    """Die edges that a pin shape touches."""
    _, x0, y0, x1, y1 = shape
    touched = set()
    if abs(x0) < 1e-3:
        touched.add("west")
    if abs(x1 - width) < 1e-3:
        touched.add("east")
    if abs(y0) < 1e-3:
        touched.add("south")
    if abs(y1 - height) < 1e-3:
        touched.add("north")
    return touched


def main():
    parser = argparse.ArgumentParser(description="LEF abstract of a hardened level")
    parser.add_argument("design", choices=sorted(TARGETS))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True, help="the final DEF")
    args = parser.parse_args()
    target = TARGETS[args.design]

    rows = []

    def result(item, measured, wanted, ok):
        rows.append((item, str(measured), str(wanted), "pass" if ok else "FAIL"))

    try:
        names = routing_layers(TECH_LEF)
        width, height, pins, obstructions = read_lef(Path(args.lef), args.design)
        ports = read_ports(Path(args.netlist), args.design)
        layers = used_layers(Path(args.layout), names)
    except (Unreadable, OSError, ValueError) as error:
        print(f"check_abstract: FAIL, cannot decide: {error}")
        sys.exit(1)

    # -- Signal pins -----------------------------------------------------------

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    result("signal pins", len(signals), f"{len(ports)} netlist ports", not missing and not extra)
    for name in missing[:5]:
        print(f"  port {name} has no pin")
    for name in extra[:5]:
        print(f"  pin {name} is no port")
    turned = [name for name in signals if name in ports and signals[name]["direction"] != ports[name]]
    result("pin directions", f"{len(turned)} differ", "as netlist", not turned)
    for name in turned[:5]:
        print(f"  pin {name} is {signals[name]['direction']}, port is {ports[name]}")

    by_side = {}
    misplaced = {}
    off_layer = []
    for name, pin in sorted(signals.items()):
        side = next(side for pattern, side in target["sides"] if fnmatch.fnmatchcase(name, pattern))
        by_side[side] = by_side.get(side, 0) + 1
        misplaced.setdefault(side, [])
        if not pin["shapes"]:
            misplaced[side].append(f"{name} has no shape")
        for shape in pin["shapes"]:
            touched = edges(shape, width, height)
            if touched != {side}:
                misplaced[side].append(f"{name} on {'/'.join(sorted(touched)) or 'no edge'}, planned {side}")
            if shape[0] not in target["signal_layers"]:
                off_layer.append(f"{name} on {shape[0]}")
    for side, count in sorted(by_side.items()):
        result(f"{side} edge pins", f"{count}, {len(misplaced[side])} off the edge", "all on that edge",
               not misplaced[side])
        for line in misplaced[side][:10]:
            print(f"  pin {line}")
    result("signal pin layers", f"{len(off_layer)} elsewhere", "/".join(sorted(target["signal_layers"])),
           not off_layer)
    for line in off_layer[:10]:
        print(f"  pin {line}")

    # -- Supply pins -----------------------------------------------------------

    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    result("supply pins", " ".join(sorted(supplies)) or "none", " ".join(sorted(target["supply"])),
           set(supplies) == set(target["supply"]))
    for name, (layer, count, sides) in target["supply"].items():
        shapes = supplies.get(name, {"shapes": []})["shapes"]
        on_layer = [shape for shape in shapes if shape[0] == layer]
        elsewhere = len(shapes) - len(on_layer)
        wanted = f"{count} on {layer}" if count else f"on {layer} only"
        ok = bool(on_layer) and not elsewhere and (count is None or len(on_layer) == count)
        result(f"{name} shapes", f"{len(on_layer)} on {layer}, {elsewhere} elsewhere", wanted, ok)
        if sides:
            found = {}
            for shape in on_layer:
                for side in edges(shape, width, height):
                    found[side] = found.get(side, 0) + 1
            measured = ", ".join(f"{side} {found[side]}" for side in sorted(found)) or "no edge"
            planned = ", ".join(f"{side} {sides[side]}" for side in sorted(sides))
            result(f"{name} taps by edge", measured, planned, found == sides)

    # -- Obstructions ----------------------------------------------------------

    for layer in [name for name in names if name in layers or name in obstructions]:
        boxes = obstructions.get(layer, [])
        closed = any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in boxes)
        state = "closed" if closed else f"{len(boxes)} boxes, not closed"
        used = "used" if layer in layers else "unused"
        result(f"OBS {layer}", f"{used}, {state}", "closed where used", layer not in layers or closed)

    print()
    print(f"{'item':<22} {'measured':<30} {'target':<26} result")
    print("-" * 86)
    for row in rows:
        print(f"{row[0]:<22} {row[1]:<30} {row[2]:<26} {row[3]}")
    print("-" * 86)
    print(f"read: {args.lef} ({width:g} x {height:g} um), {args.netlist}, {args.layout}")
    misses = sum(row[3] == "FAIL" for row in rows)
    if misses:
        print(f"check_abstract: FAIL, {misses} of {len(rows)} items missed")
        sys.exit(1)
    print(f"check_abstract: PASS, {len(rows)} items")


if __name__ == "__main__":
    main()
