#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_em.py : supply electromigration against derated LEF limits
# ----------------------------------------------------------------------------
import argparse
import csv
import math
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
TECH_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
CELL_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"
SRAM_LEF = KIT / "sg13g2_sram" / "lef"

CURRENT_SCALE = 1.25
DERATE = 0.60
TOLERANCE = 0.002
BUCKET = 10.0
VIA_REACH = 5.0
SHOWN = 3


class Unreadable(Exception):
    pass


# -- LEF -----------------------------------------------------------------------

def strip_comments(text):
    return re.sub(r"#[^\n]*", "", text)


def read_tech(path):
    """Layers in order with their type and DC limit, and the fixed vias' layers and cuts."""
    text = strip_comments(path.read_text())
    layers = {}
    order = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s|$)", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind[1] not in ("ROUTING", "CUT"):
            continue
        limit = None
        found = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if found:
            words = found[1].split()
            if len(words) != 1:
                raise Unreadable(f"DCCURRENTDENSITY of {name} is a table, which this check does not read")
            limit = float(words[0])
        layers[name] = {"type": kind[1], "limit": limit}
        order.append(name)
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1(?=\s|$)", text, re.M | re.S):
        shapes = defaultdict(list)
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes[layer].append(tuple(float(value) for value in words[1:5]))
        vias[name] = dict(shapes)
    return layers, order, vias


def read_macro_lef(path, macros):
    """Supply pin shapes of each macro, in the macro's own frame."""
    text = strip_comments(path.read_text())
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s|$)", text, re.M | re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            raise Unreadable(f"{path.name}: macro {name} has no SIZE")
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s|$)", body, re.M | re.S):
            use = re.search(r"\bUSE\s+(\w+)", pin_body)
            if not use or use[1] not in ("POWER", "GROUND"):
                continue
            shapes = []
            layer = None
            for line in pin_body.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
                elif words[:1] == ["POLYGON"]:
                    raise Unreadable(f"{path.name}: {name}/{pin} has a polygon, which this check does not read")
            pins[pin] = shapes
        macros[name] = {"size": (float(size[1]), float(size[2])), "pins": pins}


# -- DEF -----------------------------------------------------------------------

def orient(point, size, orientation):
    """A point of a frame of the given size, placed with its lower left at the origin."""
    x, y = point
    width, height = size
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orientation not in table:
        raise Unreadable(f"orientation {orientation}")
    return table[orientation]


def place_rect(rect, size, orientation, origin):
    x0, y0 = orient(rect[:2], size, orientation)
    x1, y1 = orient(rect[2:], size, orientation)
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1), origin[0] + max(x0, x1), origin[1] + max(y0, y1))


def statements(text, section):
    found = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
    if not found:
        return []
    return [part.split() for part in found[1].split(";") if part.strip()]


def read_def(path, tech_vias, layers):
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{path.name} has no UNITS")
    dbu = float(units[1])

    # Generated and fixed vias, as metal and cut rectangles about the origin
    vias = {name: {layer: list(rects) for layer, rects in shapes.items()} for name, shapes in tech_vias.items()}
    for words in statements(text, "VIAS"):
        if words[0] != "-":
            continue
        name = words[1]
        fields = " ".join(words[2:])
        if "VIARULE" in fields:
            get = lambda key, count: [float(value) / dbu for value in re.search(rf"\+\s*{key}\s+" + r"\s+".join([r"(-?[\d.]+)"] * count), fields).groups()]
            bottom, cut, top = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", fields).groups()
            cut_x, cut_y = get("CUTSIZE", 2)
            space_x, space_y = get("CUTSPACING", 2)
            enclosure = get("ENCLOSURE", 4)
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", fields)
            rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
            shift = re.search(r"\+\s*OFFSET\s+" + r"\s+".join([r"(-?\d+)"] * 4), fields)
            offset = [float(value) / dbu for value in shift.groups()] if shift else [0.0] * 4
            centre = re.search(r"\+\s*ORIGIN\s+(-?\d+)\s+(-?\d+)", fields)
            origin = [float(value) / dbu for value in centre.groups()] if centre else [0.0, 0.0]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            cuts = []
            for row in range(rows):
                for column in range(columns):
                    x = -width / 2 + column * (cut_x + space_x) + origin[0]
                    y = -height / 2 + row * (cut_y + space_y) + origin[1]
                    cuts.append((x, y, x + cut_x, y + cut_y))
            half_w, half_h = width / 2, height / 2
            vias[name] = {
                bottom: [(-half_w - enclosure[0] + origin[0] + offset[0], -half_h - enclosure[1] + origin[1] + offset[1],
                          half_w + enclosure[0] + origin[0] + offset[0], half_h + enclosure[1] + origin[1] + offset[1])],
                cut: cuts,
                top: [(-half_w - enclosure[2] + origin[0] + offset[2], -half_h - enclosure[3] + origin[1] + offset[3],
                       half_w + enclosure[2] + origin[0] + offset[2], half_h + enclosure[3] + origin[1] + offset[3])],
            }
        else:
            shapes = defaultdict(list)
            for layer, *corners in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", fields):
                x0, y0, x1, y1 = (float(value) / dbu for value in corners)
                shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            if not shapes or "POLYGON" in fields:
                raise Unreadable(f"via {name} in {path.name} has no rectangles this check can read")
            vias[name] = dict(shapes)

    # Placed components
    components = {}
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        found = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", " ".join(words))
        if found:
            components[words[1]] = (words[2], (float(found[1]) / dbu, float(found[2]) / dbu), found[3])

    # Supply ports
    port_shapes = defaultdict(list)
    for words in statements(text, "PINS"):
        joined = " ".join(words)
        net = re.search(r"\+\s*NET\s+(\S+)", joined)
        if not net or not re.search(r"\+\s*USE\s+(POWER|GROUND)", joined):
            continue
        for port in re.split(r"\+\s*PORT\b", joined):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            rects = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\+\s*\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if "POLYGON" in port:
                raise Unreadable(f"supply pin of {net[1]} has a polygon")
            if not rects:
                continue
            if not place:
                raise Unreadable(f"supply pin of {net[1]} is not placed")
            x, y = float(place[1]) / dbu, float(place[2]) / dbu
            if place[3] != "N":
                raise Unreadable(f"supply pin of {net[1]} is turned {place[3]}, which this check does not read")
            for layer, *corners in rects:
                x0, y0, x1, y1 = (float(value) / dbu for value in corners)
                port_shapes[net[1]].append((layer, (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))))

    # Special nets
    nets = {}
    for words in statements(text, "SPECIALNETS"):
        if words[0] != "-":
            continue
        name = words[1]
        joined = " ".join(words)
        use = re.search(r"\+\s*USE\s+(\w+)", joined)
        if not use or use[1] not in ("POWER", "GROUND"):
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined.split("+")[0])
        wires, placed_vias = [], []
        for route in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", joined)[1:]:
            route = re.sub(r"\+\s*(?:SHAPE|STYLE|MASK)\s+\S+", " ", route)
            route = route.split("+ USE")[0].split("+ PROPERTY")[0]
            tokens = route.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            if tokens[0] == "+" and tokens[1:2] == ["RECT"]:
                layer = tokens[2]
                values = [float(value) / dbu for value in tokens if re.fullmatch(r"-?\d+", value)]
                x0, y0, x1, y1 = values[:4]
                wires.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                continue
            if "POLYGON" in tokens or "VIRTUAL" in tokens:
                raise Unreadable(f"{name} has polygon or virtual wiring, which this check does not read")
            layer, width = tokens[0], float(tokens[1]) / dbu
            points, last = [], None
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = last[0] if values[0] == "*" else float(values[0]) / dbu
                    y = last[1] if values[1] == "*" else float(values[1]) / dbu
                    last = (x, y)
                    points.append(last)
                    index = close + 1
                elif token in vias:
                    if last is None:
                        raise Unreadable(f"{name}: via {token} without a point")
                    placed_vias.append((token, last))
                    index += 1
                elif token == "+":
                    index += 2
                else:
                    raise Unreadable(f"{name}: cannot read '{token}' in its wiring")
            for start, end in zip(points, points[1:]):
                half = width / 2
                wires.append((layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                      max(start[0], end[0]) + half, max(start[1], end[1]) + half),
                              "horizontal" if abs(start[1] - end[1]) < TOLERANCE else "vertical", width))
        nets[name] = {"connections": connections, "wires": wires, "vias": placed_vias}
    return nets, vias, components, port_shapes


# -- Geometry ------------------------------------------------------------------

class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, rect, item):
        for bx in range(math.floor(rect[0] / BUCKET), math.floor(rect[2] / BUCKET) + 1):
            for by in range(math.floor(rect[1] / BUCKET), math.floor(rect[3] / BUCKET) + 1):
                self.buckets[(layer, bx, by)].append((rect, item))

    def at(self, layer, point):
        key = (layer, math.floor(point[0] / BUCKET), math.floor(point[1] / BUCKET))
        return [(rect, item) for rect, item in self.buckets.get(key, ())
                if rect[0] - TOLERANCE <= point[0] <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= point[1] <= rect[3] + TOLERANCE]


    def near(self, layer, point, pair, reach):
        """Vias of a layer pair whose footprint lies within reach of a point, nearest first."""
        found = {}
        for bx in range(math.floor((point[0] - reach) / BUCKET), math.floor((point[0] + reach) / BUCKET) + 1):
            for by in range(math.floor((point[1] - reach) / BUCKET), math.floor((point[1] + reach) / BUCKET) + 1):
                for rect, item in self.buckets.get((layer, bx, by), ()):
                    if item["pair"] != pair:
                        continue
                    distance = math.hypot(max(rect[0] - point[0], 0, point[0] - rect[2]), max(rect[1] - point[1], 0, point[1] - rect[3]))
                    if distance <= reach:
                        found[item["id"]] = (distance, item)
        return list(found.values())


def cross_width(rect, along, item):
    """Width across the current's direction; a drawn path gives its own width."""
    if item and item.get("width") is not None and item.get("direction") == along:
        return item["width"]
    return rect[3] - rect[1] if along == "horizontal" else rect[2] - rect[0]


# -- Configuration -------------------------------------------------------------

def merge(into, table, origin):
    for key, value in table.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, origin)
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value
        else:
            raise Unreadable(f"{origin} sets {key} again")


def load_config(path):
    """A sign-off configuration with its included files, which add up as the sign-off command reads them."""
    table = tomllib.loads(Path(path).read_text())
    included = table.pop("include", [])
    merged = {}
    for name in [included] if isinstance(included, str) else included:
        if not Path(name).is_file():
            raise Unreadable(f"{path} includes {name}, which is missing")
        merge(merged, load_config(name), name)
    merge(merged, table, path)
    return merged


# -- Check ---------------------------------------------------------------------

def file_stem(net):
    return re.sub(r"[^\w.!-]", "_", net)


def check(args):
    layers, layer_order, tech_vias = read_tech(Path(args.tech_lef))

    macros = {}
    for lef in args.lef:
        if not Path(lef).is_file():
            raise Unreadable(f"missing LEF {lef}")
        read_macro_lef(Path(lef), macros)

    cells = {}
    if not Path(args.cell_lef).is_file():
        raise Unreadable(f"missing LEF {args.cell_lef}")
    read_macro_lef(Path(args.cell_lef), cells)

    nets, vias, components, port_shapes = read_def(Path(args.def_file), tech_vias, layers)
    if not nets:
        raise Unreadable(f"{args.def_file} has no supply nets")

    rows = defaultdict(list)
    unmatched = defaultdict(list)
    counted = defaultdict(int)
    read_files = []
    for net, content in nets.items():
        current_file = Path(args.ir_dir) / f"{file_stem(net)}.current.csv"
        if not current_file.is_file():
            raise Unreadable(f"missing {current_file}")
        read_files.append(str(current_file))

        # Shapes of this net by layer
        index = Index()
        for layer, rect, *path in content["wires"]:
            index.add(layer, rect, {"kind": "wire", "direction": path[0] if path else None, "width": path[1] if path else None})
        for layer, rect in port_shapes.get(net, []):
            index.add(layer, rect, {"kind": "port"})
        # The solver meshes the supply pins of every placed cell with the
        # rails, so a Metal1 segment may run from a rail into a cell's own
        # finger. Those fingers are indexed beside the macros' pins.
        pins_of = {pin for inst, pin in content["connections"] if inst == "*"}
        for name, (master, origin, orientation) in components.items():
            view = macros.get(master) or cells.get(master)
            if view is None:
                continue
            own = {pin for inst, pin in content["connections"] if inst == name}
            for pin, shapes in view["pins"].items():
                if pin in pins_of or pin in own:
                    for layer, rect in shapes:
                        index.add(layer, place_rect(rect, view["size"], orientation, origin), {"kind": f"pin {name}/{pin}"})
        via_index = Index()
        via_current = {}
        for number, (name, (x, y)) in enumerate(content["vias"]):
            shapes = vias[name]
            metal = [layer for layer in shapes if layers.get(layer, {}).get("type") == "ROUTING"]
            cut = [layer for layer in shapes if layers.get(layer, {}).get("type") == "CUT"]
            if len(metal) != 2 or len(cut) != 1:
                raise Unreadable(f"via {name} does not join two metals through one cut layer")
            rects = [rect for layer in metal for rect in shapes[layer]]
            box = (x + min(r[0] for r in rects), y + min(r[1] for r in rects), x + max(r[2] for r in rects), y + max(r[3] for r in rects))
            item = {"pair": frozenset(metal), "cut": cut[0], "cuts": len(shapes[cut[0]]), "at": (x, y), "id": number}
            for layer in metal:
                via_index.add(layer, box, item)
                for rect in shapes[layer]:
                    index.add(layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3]), {"kind": f"via {name}"})
            via_current[number] = [item, 0.0]

        # Each segment of the solver's network
        with open(current_file, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                raise Unreadable(f"{current_file.name} has an unknown header: {header}")
            for line, row in enumerate(reader, start=2):
                if len(row) != 7:
                    raise Unreadable(f"{current_file.name} line {line} has {len(row)} columns")
                try:
                    point0 = (float(row[1]), float(row[2]))
                    point1 = (float(row[4]), float(row[5]))
                    amperes = abs(float(row[6]))
                except ValueError:
                    raise Unreadable(f"{current_file.name} line {line} is not numeric")
                layer0, layer1 = row[0], row[3]
                milliamperes = 1e3 * amperes * CURRENT_SCALE
                if layer0 == layer1:
                    if layer0 not in layers or layers[layer0]["limit"] is None:
                        raise Unreadable(f"{layer0} has no DC limit in the technology LEF")
                    dx, dy = abs(point1[0] - point0[0]), abs(point1[1] - point0[1])
                    if dx < TOLERANCE and dy < TOLERANCE:
                        counted[layer0] += 1
                        continue
                    # The solver meshes wide shapes, so a segment may run at a
                    # slant inside one shape. Its current is taken along the
                    # longer side.
                    along = "horizontal" if dx >= dy else "vertical"
                    both = [cross_width(rect, along, item) for rect, item in index.at(layer0, point0)
                            if rect in {r for r, _ in index.at(layer0, point1)}]
                    if both:
                        width = max(both)
                    else:
                        ends = [[cross_width(rect, along, item) for rect, item in index.at(layer0, point)] for point in (point0, point1)]
                        if not ends[0] or not ends[1]:
                            unmatched[layer0].append(f"{net} {row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]})")
                            continue
                        width = min(max(ends[0]), max(ends[1]))
                    if width <= 0:
                        unmatched[layer0].append(f"{net} {row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]})")
                        continue
                    limit = DERATE * layers[layer0]["limit"]
                    density = milliamperes / width
                    counted[layer0] += 1
                    rows[layer0].append((density / limit, density, limit, f"{net} ({point0[0]:.2f}, {point0[1]:.2f}) to ({point1[0]:.2f}, {point1[1]:.2f}), {width:.2f} um wide"))
                else:
                    pair = frozenset((layer0, layer1))
                    found = [item for point, layer in ((point0, layer0), (point1, layer1))
                             for _, item in via_index.at(layer, point) if item["pair"] == pair]
                    if not found:
                        found = via_index.near(layer0, point0, pair, VIA_REACH) + via_index.near(layer1, point1, pair, VIA_REACH)
                        found.sort(key=lambda entry: entry[0])
                        found = [item for _, item in found]
                    if not found:
                        unmatched[f"{layer0}-{layer1}"].append(f"{net} {row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]})")
                        continue
                    via_current[found[0]["id"]][1] += milliamperes

        for item, milliamperes in via_current.values():
            cut = item["cut"]
            if layers[cut]["limit"] is None:
                raise Unreadable(f"{cut} has no DC limit in the technology LEF")
            limit = DERATE * layers[cut]["limit"]
            per_cut = milliamperes / item["cuts"]
            counted[cut] += 1
            rows[cut].append((per_cut / limit, per_cut, limit, f"{net} at ({item['at'][0]:.2f}, {item['at'][1]:.2f}), {item['cuts']} cuts"))

    return rows, counted, unmatched, read_files, layer_order


def main():
    parser = argparse.ArgumentParser(description="Electromigration of every supply wire and via")
    parser.add_argument("name", help="sign-off configuration name (pna_slice or pna_core)")
    parser.add_argument("--def", dest="def_file", help="layout DEF (default: files.def of signoff/NAME.toml)")
    parser.add_argument("--ir-dir", help="folder of NET.current.csv (default: build/signoff/NAME/ir)")
    parser.add_argument("--lef", action="append", help="macro LEF (default: the configuration's macros)")
    parser.add_argument("--tech-lef", default=str(TECH_LEF))
    parser.add_argument("--cell-lef", default=str(CELL_LEF), help="standard cell LEF, for the cells' own supply pins")
    args = parser.parse_args()

    try:
        config_path = Path("signoff") / f"{args.name}.toml"
        config = load_config(config_path) if config_path.is_file() else {}
        if not args.def_file:
            args.def_file = config.get("files", {}).get("def")
            if not args.def_file:
                raise Unreadable(f"{config_path} names no layout DEF")
        if not Path(args.def_file).is_file():
            raise Unreadable(f"missing {args.def_file}")
        if not args.ir_dir:
            args.ir_dir = f"build/signoff/{args.name}/ir"
        if args.lef is None:
            args.lef = [entry.get("lef") or str(SRAM_LEF / f"{entry['name']}.lef") for entry in config.get("macro", [])]
        rows, counted, unmatched, read_files, order = check(args)
    except (Unreadable, OSError, AttributeError, IndexError, ValueError) as error:
        print(f"check_em: FAIL, cannot decide: {error}")
        sys.exit(1)

    # -- Report ----------------------------------------------------------------

    print(f"currents at {CURRENT_SCALE} x the sign-off run, limits at {DERATE:.0%} of the LEF's DCCURRENTDENSITY")
    print()
    print(f"{'layer':<11} {'items':>7} {'over':>6} {'worst':>10} {'limit':>8} {'unit':<7} {'use':>7}  where")
    print("-" * 100)
    misses = 0
    for layer in order:
        if layer not in counted:
            continue
        found = sorted(rows[layer], reverse=True)
        over = sum(1 for entry in found if entry[0] > 1.0)
        misses += over
        unit = "mA/cut" if "Via" in layer else "mA/um"
        if not found:
            print(f"{layer:<11} {counted[layer]:>7} {0:>6} {'-':>10} {'-':>8} {unit:<7} {'-':>7}  zero-length segments only")
            continue
        for rank, (use, value, limit, where) in enumerate(found[:SHOWN]):
            first = rank == 0
            print(f"{layer if first else '':<11} {counted[layer] if first else '':>7} {over if first else '':>6} "
                  f"{value:>10.4f} {limit:>8.3f} {unit if first else '':<7} {use:>7.1%}  {where}{'  OVER' if use > 1.0 else ''}")
    print("-" * 100)
    print(f"read: {args.def_file}, {', '.join(read_files)}, {args.tech_lef}, {args.cell_lef}" + (f", {', '.join(args.lef)}" if args.lef else ""))
    if unmatched:
        print("not matched to a shape: " + ", ".join(f"{layer} {len(found)}" for layer, found in sorted(unmatched.items())))
        for layer, found in sorted(unmatched.items()):
            for example in found[:SHOWN]:
                print(f"  {example}")
        print(f"check_em: FAIL, {sum(len(found) for found in unmatched.values())} segments could not be matched to the layout")
        sys.exit(1)
    if misses:
        print(f"check_em: FAIL, {misses} items over the derated limit")
        sys.exit(1)
    if not counted:
        print("check_em: FAIL, no segment was judged")
        sys.exit(1)
    print(f"check_em: PASS, {sum(counted.values())} items within the derated limit")


if __name__ == "__main__":
    main()
