#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py : spare islands and constant nets of a layout
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

# -- Rules ---------------------------------------------------------------------

ISLAND_MIX = {
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_inv_1": 2,
    "sg13g2_mux2_1": 1,
    "sg13g2_xor2_1": 1,
    "sg13g2_a21oi_1": 1,
    "sg13g2_o21ai_1": 1,
    "sg13g2_buf_1": 1,
    "sg13g2_sdfrbpq_1": 1,
    "sg13g2_tielo": 1,
    "sg13g2_tiehi": 1,
}
ISLAND_REACH = 150.0
TIE_FANOUT = 8
TIE_REACH = 50.0
SHOWN = 20

SPARE = "spare_"
MAP_HEADER = ["island", "instance", "master", "x_um", "y_um", "orient"]
USE_COLUMN = "use"
NO_LOAD = re.compile(r"\bwithout a load\b")

# -- Masters and names ---------------------------------------------------------

TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
TIE_HIGH = "sg13g2_tiehi"
FLOP = re.compile(r"^sg13g2_s?df")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
DECAP = re.compile(r"^sg13g2_decap_")
CLOCK_DRIVER = re.compile(r"^(clkbuf_|clock_(root|top|trunk_\d+|branch_\d+)$)")
FLOP_CLOCK = "CLK"
FLOP_RESET = "RESET_B"

# The map may give either naming of an orientation.
ORIENTS = {"N": "N", "S": "S", "E": "E", "W": "W", "FN": "FN", "FS": "FS", "FE": "FE", "FW": "FW",
           "R0": "N", "R90": "W", "R180": "S", "R270": "E",
           "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
TURNED = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"check_spares: FAIL, {message}")
    sys.exit(1)


def number(value):
    return f"{value:,}"


# -- LEF -----------------------------------------------------------------------

def read_lefs(paths):
    """Class, size and signal pins of every macro"""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"cannot decide: missing LEF {path}")
        name = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None, "pins": {}}
            elif name is None:
                continue
            elif key == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:])
            elif key == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "box": None}
            elif pin is None:
                if key == "END" and len(words) > 1 and words[1] == name:
                    name = None
            elif key == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif key == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
            elif key in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if word != "MASK"]
                if words[1] == "MASK":
                    values = values[1:]
                xs, ys = values[0::2], values[1::2]
                box = macros[name]["pins"][pin]["box"]
                if box:
                    xs, ys = xs + [box[0], box[2]], ys + [box[1], box[3]]
                macros[name]["pins"][pin]["box"] = (min(xs), min(ys), max(xs), max(ys))
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            fail(f"cannot decide: macro {name} has no SIZE in its LEF")
    return macros


# -- DEF -----------------------------------------------------------------------

COMPONENT = re.compile(rb"^[ \t]*- (\S+) (\S+)([^;]*);", re.M)
PLACEMENT = re.compile(rb"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
PORT = re.compile(rb"^[ \t]*- (\S+) \+ NET (\S+)([^;]*);", re.M)
PORT_DIRECTION = re.compile(rb"\+ DIRECTION (\w+)")
NET = re.compile(rb"^[ \t]*- (\S+)([^;+]*)", re.M)
CONNECTION = re.compile(rb"\(\s*(\S+)\s+(\S+)\s*\)")


def section(data, name, path):
    start = re.search(rb"^%s (\d+) ;" % name, data, re.M)
    if start is None:
        fail(f"cannot decide: {path} has no {name.decode()} section")
    end = data.find(b"\nEND " + name, start.end())
    if end < 0:
        fail(f"cannot decide: {path} has no END {name.decode()}")
    return int(start.group(1)), data[start.end():end]


def read_def(path):
    """Components, ports and nets of a DEF, every statement accounted for"""
    if not Path(path).is_file():
        fail(f"cannot decide: missing DEF {path}")
    data = Path(path).read_bytes()
    units = re.search(rb"^UNITS DISTANCE MICRONS (\d+)", data, re.M)
    if units is None:
        fail(f"cannot decide: {path} has no UNITS line")
    units = int(units.group(1))

    declared, text = section(data, b"COMPONENTS", path)
    components = {}
    for found in COMPONENT.finditer(text):
        place = PLACEMENT.search(found.group(3))
        if place:
            place = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4).decode())
        components[found.group(1).decode()] = (found.group(2).decode(), place)
    if len(components) != declared:
        fail(f"cannot decide: {path} declares {declared} components and {len(components)} were read")

    ports = {}
    if re.search(rb"^PINS \d+ ;", data, re.M):
        declared, text = section(data, b"PINS", path)
        for found in PORT.finditer(text):
            body = found.group(3)
            place = PLACEMENT.search(body)
            direction = PORT_DIRECTION.search(body)
            ports[found.group(1).decode()] = {
                "direction": direction.group(1).decode() if direction else "",
                "place": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            }
        if len(ports) != declared:
            fail(f"cannot decide: {path} declares {declared} pins and {len(ports)} were read")

    declared, text = section(data, b"NETS", path)
    nets = {}
    for found in NET.finditer(text):
        connections = found.group(2)
        if CONNECTION.sub(b"", connections).strip():
            fail(f"cannot decide: unparsed connections of net {found.group(1).decode()} in {path}")
        nets[found.group(1).decode()] = [(instance.decode(), pin.decode())
                                         for instance, pin in CONNECTION.findall(connections)]
    if len(nets) != declared:
        fail(f"cannot decide: {path} declares {declared} nets and {len(nets)} were read")
    return components, ports, nets


# -- Spare-cell map ------------------------------------------------------------

def read_map(path):
    if not Path(path).is_file():
        fail(f"cannot decide: missing spare-cell map {path}")
    rows = []
    header = None
    for line_number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if header is None:
            fields = [field.strip() for field in line.split(",")]
            if fields not in (MAP_HEADER, MAP_HEADER + [USE_COLUMN]):
                fail(f"cannot decide: {path} line {line_number} is not the header {','.join(MAP_HEADER)}"
                     f" or {','.join(MAP_HEADER + [USE_COLUMN])}")
            header = fields
            continue
        # The use is the last column, so that a comma in it cannot shift the others.
        fields = [field.strip() for field in line.split(",", len(header) - 1)]
        try:
            island, instance, master, x, y, orient = fields[:6]
            if len(fields) != len(header):
                raise ValueError
            rows.append({"island": int(island), "instance": instance, "master": master,
                         "x": float(x), "y": float(y), "orient": ORIENTS[orient],
                         "use": fields[6] if len(fields) > 6 else ""})
        except (ValueError, KeyError):
            fail(f"cannot decide: {path} line {line_number} unparsed: {line}")
    if header is None or not rows:
        fail(f"cannot decide: {path} holds no spare cells")
    return rows


# -- Geometry ------------------------------------------------------------------

def outline(macro, orient):
    width, height = macro["size"]
    return (height, width) if orient in TURNED else (width, height)


def centre(macro, place):
    width, height = outline(macro, place[2])
    return place[0] + width / 2, place[1] + height / 2


def pin_point(macro, pin, place):
    """Centre of a pin's shapes, in the layout"""
    box = macro["pins"][pin]["box"]
    if box is None:
        return centre(macro, place)
    px, py = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    width, height = macro["size"]
    x, y, orient = place
    local = {
        "N": (px, py), "S": (width - px, height - py),
        "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px),
        "FW": (py, px), "FE": (height - py, width - px),
    }[orient]
    return x + local[0], y + local[1]


# -- Connectivity --------------------------------------------------------------

class Layout:
    def __init__(self, components, ports, nets, macros):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.macros = macros
        missing = sorted({master for master, _ in components.values() if master not in macros})
        if missing:
            fail(f"cannot decide: masters not in any LEF: {', '.join(missing[:SHOWN])}")
        self.net_of = {}
        self.drivers = defaultdict(list)
        for net, connections in nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if self.drives(instance, pin):
                    self.drivers[net].append((instance, pin))

    def master(self, instance):
        return self.components[instance][0]

    def macro(self, instance):
        return self.macros[self.master(instance)]

    def drives(self, instance, pin):
        if instance == "PIN":
            if pin not in self.ports:
                fail(f"cannot decide: net pin {pin} is not among the DEF's pins")
            return self.ports[pin]["direction"] == "INPUT"
        if instance not in self.components:
            fail(f"cannot decide: net pin {instance}/{pin} names no component")
        found = self.macro(instance)["pins"].get(pin)
        if found is None:
            fail(f"cannot decide: pin {pin} of {self.master(instance)} is not in its LEF")
        return found["direction"] == "OUTPUT"

    def pins(self, instance, direction):
        return [pin for pin, found in self.macro(instance)["pins"].items()
                if found["direction"] == direction and found["use"] not in ("POWER", "GROUND")]

    def is_diode(self, instance):
        return instance != "PIN" and self.macro(instance)["class"] == "CORE ANTENNACELL"

    def point(self, instance, pin):
        if instance == "PIN":
            place = self.ports[pin]["place"]
            if place is None:
                fail(f"cannot decide: pin {pin} is not placed")
            return place
        return pin_point(self.macro(instance), pin, self.components[instance][1])

    def describe(self, instance, pin):
        return f"port {pin}" if instance == "PIN" else f"{instance} {pin} ({self.master(instance)})"


# -- Report lines --------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, measured, good, details=()):
        print(f"{name:<44} {measured:>30}  {'PASS' if good else 'FAIL'}")
        if not good:
            self.failed.append(name)
            for line in details[:SHOWN]:
                print(f"  {line}")
            if len(details) > SHOWN:
                print(f"  and {len(details) - SHOWN} more")

    @staticmethod
    def note(name, measured):
        print(f"{name:<44} {measured:>30}")


# -- Spare cells ---------------------------------------------------------------

def check_map(layout, rows, report):
    island_of = {}
    wrong = []
    for row in rows:
        instance = row["instance"]
        if instance in island_of:
            wrong.append(f"{instance} listed twice in the map")
            continue
        island_of[instance] = row["island"]
        if instance not in layout.components:
            wrong.append(f"{instance}: in the map, not in the layout")
            continue
        master, place = layout.components[instance]
        if master != row["master"]:
            wrong.append(f"{instance}: {row['master']} in the map, {master} in the layout")
        elif place is None:
            wrong.append(f"{instance}: not placed in the layout")
        elif (abs(place[0] - row["x"]) > 5e-4 or abs(place[1] - row["y"]) > 5e-4
              or place[2] != row["orient"]):
            wrong.append(f"{instance}: ({row['x']:.3f}, {row['y']:.3f}) {row['orient']} in the map, "
                         f"({place[0]:.3f}, {place[1]:.3f}) {place[2]} in the layout")
    report.item("map rows placed as in the layout",
                f"{number(len(rows) - len(wrong))} of {number(len(rows))}", not wrong, wrong)

    spares = sorted(name for name in layout.components if name.startswith(SPARE))
    unmapped = [f"{name} ({layout.master(name)}): in the layout, not in the map"
                for name in spares if name not in island_of]
    report.item("spare cells of the layout in the map",
                f"{number(len(spares) - len(unmapped))} of {number(len(spares))}", not unmapped, unmapped)

    islands = defaultdict(list)
    for instance, island in island_of.items():
        if instance in layout.components and layout.components[instance][1] is not None:
            islands[island].append(instance)
    return islands


def check_mix(layout, islands, report):
    short = []
    for island, members in sorted(islands.items()):
        held = Counter(layout.master(instance) for instance in members)
        lacking = [f"{master} {held[master]} of {count}" for master, count in ISLAND_MIX.items()
                   if held[master] < count]
        if lacking:
            short.append(f"island {island} lacks {', '.join(lacking)}")
    report.item("island mix", f"{len(islands) - len(short)} of {len(islands)} islands", not short, short)


def loads_of(layout, instance, pin):
    """Loads on the net of an output pin, antenna diodes aside"""
    net = layout.net_of.get((instance, pin))
    if net is None:
        return net, []
    return net, [(other, other_pin) for other, other_pin in layout.nets[net]
                 if (other, other_pin) != (instance, pin) and not layout.is_diode(other)]


def island_tie(layout, island_of, net, island):
    """The tie cell of the island that alone drives the net, or None"""
    drivers = layout.drivers[net] if net else []
    tie = [driver for driver, _ in drivers
           if driver != "PIN" and TIE.match(layout.master(driver)) and island_of.get(driver) == island]
    return tie[0] if len(drivers) == 1 and tie else None


def check_ties_of_islands(layout, islands, uses, report):
    island_of = {instance: island for island, members in islands.items() for instance in members}

    def outsiders(net, island):
        return [layout.describe(instance, pin) for instance, pin in layout.nets[net]
                if island_of.get(instance) != island and not layout.is_diode(instance)]

    # An input of a spare that a change uses may leave its tie. The inputs
    # that stay tied are held to the island's rules.
    untied, resets, flops = [], [], 0
    inputs = 0
    for instance, island in sorted(island_of.items()):
        master = layout.master(instance)
        if TIE.match(master):
            continue
        flop = bool(FLOP.match(master))
        flops += flop
        for pin in layout.pins(instance, "INPUT"):
            if flop and pin == FLOP_CLOCK:
                continue
            net = layout.net_of.get((instance, pin))
            tie = island_tie(layout, island_of, net, island)
            if instance in uses and tie is None:
                continue
            inputs += 1
            if net is None:
                untied.append(f"{instance} {pin}: not tied, on no net")
                continue
            if tie is None:
                named = ", ".join(layout.describe(*driver) for driver in layout.drivers[net]) or "nothing"
                untied.append(f"{instance} {pin}: not tied by a tie cell of island {island}, "
                              f"net {net} driven by {named}")
                continue
            others = outsiders(net, island)
            if others:
                untied.append(f"{instance} {pin}: net {net} also reaches {', '.join(others[:3])}")
            if flop and pin == FLOP_RESET and layout.master(tie) != TIE_HIGH:
                resets.append(f"{instance} {pin}: tied by {tie} ({layout.master(tie)})")
    report.item("spare inputs tied in their island",
                f"{number(inputs - len(untied))} of {number(inputs)} pins", not untied, untied)
    report.item("spare flop resets tied high", f"{flops - len(resets)} of {flops} flops", not resets, resets)

    # A spare tie cell holds its own island and nothing else, unless a change
    # uses it as a constant elsewhere. One may lose its loads to a change.
    spread, ties = [], 0
    for instance, island in sorted(island_of.items()):
        if not TIE.match(layout.master(instance)):
            continue
        if instance in uses and not NO_LOAD.search(uses[instance]):
            continue
        ties += 1
        for pin in layout.pins(instance, "OUTPUT"):
            net = layout.net_of.get((instance, pin))
            others = outsiders(net, island) if net else []
            if others:
                spread.append(f"{instance}: net {net} reaches {', '.join(others[:3])}")
    report.item("spare tie cells holding their island alone", f"{ties - len(spread)} of {ties} ties",
                not spread, spread)


def check_outputs(layout, islands, uses, report):
    driven, outputs = [], 0
    for island, members in sorted(islands.items()):
        for instance in sorted(members):
            if TIE.match(layout.master(instance)) or instance in uses:
                continue
            for pin in layout.pins(instance, "OUTPUT"):
                outputs += 1
                net, loads = loads_of(layout, instance, pin)
                if loads:
                    named = ", ".join(layout.describe(*load) for load in loads[:3])
                    driven.append(f"{instance} {pin} drives net {net}: {named}")
    report.item("spare outputs unconnected", f"{number(outputs - len(driven))} of {number(outputs)} outputs",
                not driven, driven)


def check_uses(layout, islands, uses, report):
    """Spares that a change took are marked in the map, and the marked ones are connected"""
    island_of = {instance: island for island, members in islands.items() for instance in members}
    unmarked, idle, spares = [], [], 0
    marked = sorted(instance for instance in uses if instance in island_of)
    for instance, island in sorted(island_of.items()):
        master = layout.master(instance)
        if TIE.match(master):
            continue
        spares += 1
        inputs = [pin for pin in layout.pins(instance, "INPUT") if not (FLOP.match(master) and pin == FLOP_CLOCK)]
        taken = [pin for pin in inputs
                 if island_tie(layout, island_of, layout.net_of.get((instance, pin)), island) is None
                 and layout.net_of.get((instance, pin)) is not None]
        driving = [pin for pin in layout.pins(instance, "OUTPUT") if loads_of(layout, instance, pin)[1]]
        if instance in uses:
            lacking = []
            if not taken:
                lacking.append("every input is on its island's ties")
            if not driving:
                lacking.append("its output drives nothing")
            if lacking:
                idle.append(f"{instance} ({master}): marked '{uses[instance]}', but {' and '.join(lacking)}")
        elif taken or driving:
            unmarked.append(f"{instance} ({master}): in use ({', '.join(taken + driving)}), not marked in the map")
    report.item("spares in use marked in the map", f"{number(spares - len(unmarked))} of {number(spares)} spares",
                not unmarked, unmarked)

    for instance in marked:
        master = layout.master(instance)
        if not TIE.match(master):
            continue
        loads = [load for pin in layout.pins(instance, "OUTPUT") for load in loads_of(layout, instance, pin)[1]]
        if NO_LOAD.search(uses[instance]) and loads:
            named = ", ".join(layout.describe(*load) for load in loads[:3])
            idle.append(f"{instance} ({master}): marked '{uses[instance]}', but still drives {named}")
        elif not NO_LOAD.search(uses[instance]) and not loads:
            idle.append(f"{instance} ({master}): marked '{uses[instance]}', but drives nothing")
    report.item("marked spares connected as marked", f"{len(marked) - len(idle)} of {len(marked)} spares",
                not idle, idle)
    return marked


def clock_root(layout, net):
    """Port or cell at the head of a chain of buffers and inverters"""
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = layout.drivers[net]
        if len(drivers) != 1:
            return None
        instance, _ = drivers[0]
        if instance == "PIN":
            return drivers[0][1]
        if not BUFFER.match(layout.master(instance)):
            return instance
        inputs = layout.pins(instance, "INPUT")
        net = layout.net_of.get((instance, inputs[0])) if inputs else None
        if net is None:
            return None
    return None


def check_clocks(layout, islands, clock_ports, report):
    wrong, roots, flops = [], Counter(), 0
    for island, members in sorted(islands.items()):
        for instance in sorted(members):
            if not FLOP.match(layout.master(instance)):
                continue
            flops += 1
            net = layout.net_of.get((instance, FLOP_CLOCK))
            drivers = layout.drivers[net] if net else []
            if len(drivers) != 1:
                wrong.append(f"{instance} {FLOP_CLOCK}: net {net} has {len(drivers)} drivers")
                continue
            driver, pin = drivers[0]
            if driver == "PIN":
                good = pin in clock_ports
            else:
                good = bool(CLOCK_DRIVER.match(driver)) and bool(BUFFER.match(layout.master(driver)))
            if not good:
                wrong.append(f"{instance} {FLOP_CLOCK}: driven by {layout.describe(driver, pin)}, not a clock buffer")
                continue
            roots[clock_root(layout, net) or "unknown"] += 1
    measured = f"{flops - len(wrong)} of {flops} flops"
    report.item("spare flop clocks from a clock tree", measured, not wrong, wrong)
    if roots:
        report.note("  clock roots", ", ".join(f"{root} {count}" for root, count in sorted(roots.items())))


def logic_cells(layout, spare_names):
    cells = []
    for instance, (master, place) in layout.components.items():
        if layout.macros[master]["class"] != "CORE":
            continue
        if instance in spare_names or TIE.match(master) or DECAP.match(master):
            continue
        if place is None:
            fail(f"cannot decide: {instance} is not placed")
        cells.append(instance)
    return cells


def check_reach(layout, islands, report):
    names = sorted(islands)
    centres = np.array([np.mean([centre(layout.macro(instance), layout.components[instance][1])
                                 for instance in islands[island]], axis=0) for island in names])
    spare_names = {instance for members in islands.values() for instance in members}
    spare_names |= {name for name in layout.components if name.startswith(SPARE)}
    cells = logic_cells(layout, spare_names)
    points = np.array([centre(layout.macro(instance), layout.components[instance][1]) for instance in cells])
    if not len(cells) or not len(names):
        report.item(f"logic cells within {ISLAND_REACH:.0f} um of an island", "no cells or no islands", False,
                    [f"{len(cells)} logic cells, {len(names)} islands"])
        return None
    nearest = np.empty(len(cells))
    which = np.empty(len(cells), dtype=int)
    for start in range(0, len(cells), 20000):
        block = points[start:start + 20000, None, :] - centres[None, :, :]
        distance = np.hypot(block[..., 0], block[..., 1])
        which[start:start + 20000] = distance.argmin(axis=1)
        nearest[start:start + 20000] = distance.min(axis=1)
    far = np.nonzero(nearest > ISLAND_REACH)[0]
    far = far[np.argsort(-nearest[far])]
    details = [f"{cells[index]} ({layout.master(cells[index])}) at "
               f"({points[index][0]:.1f}, {points[index][1]:.1f}) is {nearest[index]:.1f} um "
               f"from the nearest island ({names[which[index]]})" for index in far]
    worst = int(nearest.argmax())
    report.item(f"logic cells within {ISLAND_REACH:.0f} um of an island",
                f"{number(len(cells) - len(far))} of {number(len(cells))} cells", not len(far), details)
    return nearest[worst], cells[worst], names[which[worst]]


def summarize(layout, islands, worst):
    cells = area = spare_area = 0.0
    spare_names = {name for name in layout.components if name.startswith(SPARE)}
    for instance, (master, place) in layout.components.items():
        macro = layout.macros[master]
        if not macro["class"].startswith("CORE") or macro["class"] == "CORE SPACER" or DECAP.match(master):
            continue
        size = macro["size"][0] * macro["size"][1]
        area += size
        if instance in spare_names:
            cells += 1
            spare_area += size
    Report.note("islands", number(len(islands)))
    Report.note("spare cells, ties included", number(int(cells)))
    Report.note("spare cell area", f"{spare_area:,.1f} um2")
    Report.note("standard-cell area, fill and decaps aside", f"{area:,.1f} um2")
    Report.note("spare share of standard-cell area", f"{100 * spare_area / area:.2f} %" if area else "-")
    if worst:
        Report.note("farthest logic cell", f"{worst[0]:.1f} um, {worst[1]} (island {worst[2]})")


# -- Constant nets -------------------------------------------------------------

def check_constant_nets(layout, report):
    ties = sorted(name for name, (master, _) in layout.components.items()
                  if TIE.match(master) and not name.startswith(SPARE))
    buffered, crowded, distant, idle = [], [], [], []
    tied = diodes = 0
    farthest = (0.0, "-")
    for tie in ties:
        pin = layout.pins(tie, "OUTPUT")[0]
        net = layout.net_of.get((tie, pin))
        loads = [(instance, load_pin) for instance, load_pin in (layout.nets[net] if net else [])
                 if (instance, load_pin) != (tie, pin)]
        diodes += sum(layout.is_diode(instance) for instance, _ in loads)
        loads = [(instance, load_pin) for instance, load_pin in loads if not layout.is_diode(instance)]
        if not loads:
            idle.append(tie)
            continue
        tied += len(loads)
        for instance, load_pin in loads:
            if instance != "PIN" and BUFFER.match(layout.master(instance)):
                buffered.append(f"{tie} drives a buffer or inverter, {layout.describe(instance, load_pin)}")
        if len(loads) > TIE_FANOUT:
            crowded.append(f"{tie} drives {len(loads)} loads on net {net}")
        source = layout.point(tie, pin)
        for instance, load_pin in loads:
            point = layout.point(instance, load_pin)
            distance = abs(point[0] - source[0]) + abs(point[1] - source[1])
            if distance > farthest[0]:
                farthest = (distance, f"{tie} to {layout.describe(instance, load_pin)}")
            if distance > TIE_REACH:
                distant.append(f"{tie} to {layout.describe(instance, load_pin)}: {distance:.1f} um")
    report.note("tie cells outside the islands", number(len(ties)))
    report.note("tied pins, antenna diodes aside", number(tied))
    report.note("tie cells without a load", number(len(idle)))
    report.item("constant nets without buffers or inverters", f"{len(buffered)} found", not buffered, buffered)
    report.item(f"tie cells with at most {TIE_FANOUT} loads", f"{len(crowded)} over", not crowded, crowded)
    report.item(f"tied pins within {TIE_REACH:.0f} um of their tie", f"{len(distant)} beyond, worst {farthest[0]:.1f} um",
                not distant, distant)
    if diodes:
        report.note("antenna diodes on constant nets", number(diodes))


# -- Main ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="spare islands and constant nets of a final layout")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="cell, SRAM or block LEF")
    parser.add_argument("--map", help="spare-cell map of the level")
    parser.add_argument("--ties", action="store_true", help="also check the constant nets")
    parser.add_argument("--clock-ports", default="clk,pclk", help="ports that root a clock tree")
    args = parser.parse_args()
    if not args.map and not args.ties:
        fail("cannot decide: give --map, --ties or both")

    rows = read_map(args.map) if args.map else None
    macros = read_lefs(args.lef)
    layout = Layout(*read_def(args.layout), macros)
    report = Report()
    print(f"layout: {args.layout}")

    if rows:
        print(f"map:    {args.map}")
        print()
        uses = {row["instance"]: row["use"] for row in rows if row["use"]}
        islands = check_map(layout, rows, report)
        check_mix(layout, islands, report)
        check_ties_of_islands(layout, islands, uses, report)
        check_outputs(layout, islands, uses, report)
        marked = check_uses(layout, islands, uses, report)
        check_clocks(layout, islands, set(args.clock_ports.split(",")), report)
        worst = check_reach(layout, islands, report)
        print()
        summarize(layout, islands, worst)
        Report.note("spares marked in use", number(len(marked)))
        for instance in marked:
            print(f"  {instance:<30} {uses[instance]}")

    if args.ties:
        print()
        check_constant_nets(layout, report)

    print()
    if report.failed:
        fail(f"{len(report.failed)} items failed: {'; '.join(report.failed)}")
    parts = " and ".join(part for part, given in (("spare cells", args.map), ("constant nets", args.ties)) if given)
    print(f"check_spares: PASS, {parts} of {Path(args.layout).name}")


if __name__ == "__main__":
    main()
