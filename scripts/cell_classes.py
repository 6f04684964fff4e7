#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_classes.py : placed cells by class, from final DEFs
# ----------------------------------------------------------------------------
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# -- Masters -------------------------------------------------------------------

FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
DECAP_MASTER = re.compile(r"^sg13g2_decap_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")

# -- Instance names ------------------------------------------------------------

# The router names each cell that it inserts after the repair that made it.
# The flow places the clock trunk's buffers and the pclk port's buffer under
# names of its own, and names the buffers of inputs under case analysis.
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload\d|pclk_port\d+$|clock_(root|top|trunk_\d+|branch_\d+)$)")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(input|output|case_input|max_length|wire|load_slew|max_cap|fanout|rebuffer|split)\d+$")
REBUILT_NAME = re.compile(r"^(remap|clone)\d+$")
SPARE_NAME = re.compile(r"^spare_")

REPAIR_KINDS = [
    ("Port", ("input", "output", "case_input")),
    ("Long wire", ("max_length", "wire")),
    ("Slew, load, fanout", ("load_slew", "max_cap", "fanout")),
    ("Rebuffer", ("rebuffer", "split")),
    ("Hold", ("hold",)),
]

# Design names
RESET_PORTS = {"rst_n", "presetn"}
TEST_PORTS = {"scan_en", "test_mode"}
DISTRIBUTION = "u_dist."

CLASSES = [
    "Logic",
    "Logic rebuilt by timing repair",
    "Flip-flops (scan)",
    "Clock gates",
    "Clock tree buffers and inverters",
    "Repair buffers",
    "Hold buffers",
    "Tie cells",
    "Spare cells",
    "Antenna diodes",
    "Tap cells",
]
FILLER, DECAP, BLOCK = "Fillers", "Decaps", "Macros and slices"
DECAP_AREA = "Decap area (um2)"
ALL = "All instances"
ROWS = CLASSES + ["Placed cells", FILLER, DECAP, DECAP_AREA, BLOCK]

SERVED = [
    "Constant nets",
    "Scan enable and test mode",
    "Resets",
    "SRAM inputs",
    "SRAM outputs",
    "Slice inputs",
    "Slice outputs",
    "Channelizer to distribution",
    "Input ports",
    "Output ports",
    "Scan chain links",
    "Logic between registers",
]


def fail(message):
    print(f"cell_classes: FAIL, {message}")
    sys.exit(1)


# -- LEF -----------------------------------------------------------------------

def read_lefs(paths):
    """Class and pin directions of every macro"""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing LEF {path}")
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "pins": {}, "size": (0.0, 0.0)}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


# -- DEF -----------------------------------------------------------------------

def read_def(path):
    """Components, nets and the header counts of a DEF"""
    if not Path(path).is_file():
        fail(f"missing DEF {path}")
    units = 1000
    declared = {}
    components = {}
    nets = {}
    section = None
    pending = ""
    net = None
    for line in open(path):
        if line.lstrip().startswith("#"):
            continue
        words = line.split()
        if section is None:
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                declared[section] = int(words[1])
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        if section == "COMPONENTS":
            pending += line
            if ";" not in line:
                continue
            words = pending.split()
            pending = ""
            place = None
            source = words[words.index("SOURCE") + 1] if "SOURCE" in words else "NETLIST"
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5])
            components[words[1]] = (words[2], place, source)
        else:
            if line.lstrip().startswith("- "):
                net = words[1]
                nets[net] = []
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            elif net is None:
                continue
            for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)|([+;])", line):
                if found.group(3):
                    net = None
                    break
                nets[net].append((found.group(1), found.group(2)))
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            fail(f"{path} has no {section} section")
    if len(components) != declared["COMPONENTS"]:
        fail(f"{path} declares {declared['COMPONENTS']} components and holds {len(components)}")
    if len(nets) != declared["NETS"]:
        fail(f"{path} declares {declared['NETS']} nets and holds {len(nets)}")
    return components, nets


# -- Classes -------------------------------------------------------------------

def classify(name, master, source, macro):
    """Every class whose rule the cell meets"""
    lef_class = macro["class"]
    if lef_class.startswith("BLOCK"):
        return [BLOCK]
    if lef_class == "CORE SPACER":
        return [DECAP] if DECAP_MASTER.match(master) else [FILLER]
    if lef_class == "CORE ANTENNACELL":
        return ["Antenna diodes"]
    if lef_class == "CORE WELLTAP":
        return ["Tap cells"]
    if lef_class != "CORE":
        return []
    # An island's own tie cells are counted with its spares.
    if SPARE_NAME.match(name):
        return ["Spare cells"]
    if TIE.match(master):
        return ["Tie cells"]
    if FLOP.match(master):
        return ["Flip-flops (scan)"]
    if CLOCK_GATE.match(master):
        return ["Clock gates"]
    found = []
    buffer = bool(BUFFER.match(master))
    if CLOCK_NAME.match(name) and buffer:
        found.append("Clock tree buffers and inverters")
    if HOLD_NAME.match(name) and buffer:
        found.append("Hold buffers")
    if REPAIR_NAME.match(name) and buffer:
        found.append("Repair buffers")
    if REBUILT_NAME.match(name):
        found.append("Logic rebuilt by timing repair")
    named = CLOCK_NAME.match(name) or HOLD_NAME.match(name) or REPAIR_NAME.match(name) \
        or REBUILT_NAME.match(name)
    # A cell that timing repair inserted under a name not listed above is
    # left out of every class, so that it cannot pass as logic.
    if not named and source != "TIMING":
        found.append("Logic")
    return found


def repair_kind(name):
    prefix = re.match(r"^([a-z_]+?)\d+$", name).group(1)
    for kind, prefixes in REPAIR_KINDS:
        if prefix in prefixes:
            return kind
    fail(f"no repair kind for {name}")


# -- Nets served ---------------------------------------------------------------

class Netlist:
    def __init__(self, components, nets, macros, classes):
        self.components = components
        self.macros = macros
        self.classes = classes
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, pins in nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
                if self.is_output(instance, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.components[instance][0] if instance != "PIN" else "PORT"

    def is_output(self, instance, pin):
        if instance == "PIN":
            return False
        direction = self.macros[self.master(instance)]["pins"].get(pin)
        if direction is None:
            fail(f"pin {pin} of {self.master(instance)} is not in its LEF")
        return direction == "OUTPUT"

    def chained(self, instance):
        return instance != "PIN" and self.classes[instance] in ("Repair buffers", "Hold buffers")

    def root(self, instance):
        """Driver ahead of a chain of repair and hold buffers"""
        while True:
            net = self.net_of.get((instance, "A"))
            if net is None:
                fail(f"{instance} has no input net")
            if net not in self.driver:
                # A net with no cell driver is driven by its input port.
                ports = [pin for owner, pin in self.loads[net] if owner == "PIN"]
                if not ports:
                    fail(f"net {net} ahead of {instance} has no driver")
                return ("PIN", ports[0])
            instance, pin = self.driver[net]
            if not self.chained(instance):
                return (instance, pin)

    def ends(self, instance):
        """Loads behind a chain of repair and hold buffers, diodes aside"""
        found = []
        output = [pin for pin, way in self.macros[self.master(instance)]["pins"].items()
                  if way == "OUTPUT"]
        net = self.net_of.get((instance, output[0]))
        if net is None:
            fail(f"{instance} drives no net")
        for load, pin in self.loads[net]:
            if self.chained(load):
                found += self.ends(load)
            elif load == "PIN" or self.classes[load] != "Antenna diodes":
                found.append((load, pin))
        return found

    def kind_of(self, instance):
        if instance == "PIN":
            return "port"
        master = self.master(instance)
        if TIE.match(master):
            return "tie"
        if self.classes[instance] == BLOCK:
            return "sram" if master.startswith("RM_") else "slice"
        return "cell"

    def served(self, instance):
        root, root_pin = self.root(instance)
        ends = self.ends(instance)
        if not ends:
            fail(f"{instance} drives nothing")
        root_kind = self.kind_of(root)
        end_kinds = {self.kind_of(load) for load, pin in ends}
        end_pins = [pin for load, pin in ends]
        if root_kind == "tie":
            return "Constant nets"
        if root_kind == "port" and root_pin in TEST_PORTS or all(p == "SCE" for p in end_pins):
            return "Scan enable and test mode"
        if root_kind == "port" and root_pin in RESET_PORTS or "RESET_B" in end_pins:
            return "Resets"
        if "sram" in end_kinds:
            return "SRAM inputs"
        if root_kind == "sram":
            return "SRAM outputs"
        if "slice" in end_kinds:
            return "Slice inputs"
        if root_kind == "slice":
            return "Slice outputs"
        into_distribution = any(load.startswith(DISTRIBUTION) for load, _ in ends)
        if into_distribution and not root.startswith(DISTRIBUTION):
            return "Channelizer to distribution"
        if root_kind == "port":
            return "Input ports"
        if "port" in end_kinds:
            return "Output ports"
        if all(p == "SCD" for p in end_pins):
            return "Scan chain links"
        return "Logic between registers"

    def tie_loads(self, instance):
        """What a tie cell holds, by its first load"""
        ends = self.ends(instance)
        if not ends:
            net = self.net_of.get((instance, "L_HI")) or self.net_of.get((instance, "L_LO"))
            if net and self.loads[net]:
                return "Antenna diodes alone"
            fail(f"tie cell {instance} drives nothing")
        load, pin = ends[0]
        kind = self.kind_of(load)
        if kind == "sram":
            return "SRAM test, mask and delay pins"
        if kind == "slice":
            return "Slice inputs"
        if pin == "RESET_B":
            return "Reset pins of flip-flops without reset"
        return "Logic inputs"


# -- Regions -------------------------------------------------------------------

def region(x, y, blocks):
    """Spine, channel or margin of a level that places slices"""
    if not blocks:
        return "-"
    if not any(x0 <= x <= x1 for x0, y0, x1, y1 in blocks):
        return "spine" if min(b[0] for b in blocks) < x < max(b[2] for b in blocks) else "margin"
    if not any(y0 <= y <= y1 for x0, y0, x1, y1 in blocks):
        return "channel" if min(b[1] for b in blocks) < y < max(b[3] for b in blocks) else "margin"
    return "margin"


# -- Tables --------------------------------------------------------------------

def shown(value):
    if isinstance(value, float):
        return f"{value:,.1f}"
    if isinstance(value, int):
        return f"{value:,}"
    return str(value)


def table(header, rows):
    widths = [max(len(shown(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])]
        cells += [shown(value).rjust(width) if isinstance(value, (int, float)) else str(value).ljust(width)
                  for value, width in zip(row[1:], widths[1:])]
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# -- Counts as CSV -------------------------------------------------------------

def write_counts(path, release, columns, values):
    with open(path, "w", newline="") as out:
        out.write("# " + "-" * 76 + "\n")
        out.write(f"# {Path(path).name} : placed cells by class, release {release}\n")
        out.write("# " + "-" * 76 + "\n")
        levels = " and ".join(column for column in columns if column != ALL)
        out.write(f"# Written by scripts/cell_classes.py from the final layouts of {levels}.\n")
        out.write("# Read by the same script (--before) to set these counts beside a later release's.\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["class"] + [f"{column} {release}" for column in columns])
        for kind in ROWS:
            writer.writerow([kind] + [values[kind].get(column, 0) for column in columns])


def read_counts(path, columns):
    """Counts by class and column, and the release that they belong to"""
    if not Path(path).is_file():
        fail(f"missing counts of the earlier release {path}")
    lines = [line for line in open(path) if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows:
        fail(f"{path} holds no counts")
    labels = [label.rsplit(" ", 1) for label in rows[0][1:]]
    if rows[0][0] != "class" or any(len(label) != 2 for label in labels):
        fail(f"{path}: header {','.join(rows[0])} does not give a column and release in each field")
    release = labels[0][1]
    named = [column for column, _ in labels]
    if named != columns or any(label[1] != release for label in labels):
        fail(f"{path} names levels {', '.join(named)}, not {', '.join(columns)}")
    values = {}
    for row in rows[1:]:
        if len(row) != len(columns) + 1:
            fail(f"{path}: row {','.join(row)} does not have {len(columns) + 1} fields")
        try:
            values[row[0]] = {column: (float(field) if "." in field else int(field))
                              for column, field in zip(columns, row[1:])}
        except ValueError:
            fail(f"{path}: row {','.join(row)} is not a row of counts")
    missing = [kind for kind in ROWS if kind not in values]
    if missing:
        fail(f"{path} has no row for {', '.join(missing)}")
    return release, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", help="tab-separated list of the repair and hold buffers")
    parser.add_argument("--release", default="", help="release of the layouts, shown beside their counts")
    parser.add_argument("--counts", help="counts by class as CSV, for a later --before")
    parser.add_argument("--before", help="counts of an earlier release, shown beside these")
    args = parser.parse_args()
    if (args.counts or args.before) and not args.release:
        fail("--counts and --before need --release")

    macros = read_lefs(args.lef)
    levels = [level.split("=", 1) for level in args.levels]
    if any(len(level) != 2 for level in levels):
        fail("levels are given as LEVEL=DEF")
    names = [name for name, path in levels]

    counts = {}
    copies = Counter()
    served = {}
    places = {}
    ties = {}
    listing = []
    for name, path in levels:
        components, nets = read_def(path)
        classes = {}
        unclassified = []
        for instance, (master, place, source) in components.items():
            if master not in macros:
                unclassified.append(f"{instance} ({master}, not in any LEF)")
                continue
            if place is None:
                fail(f"{name}: {instance} is not placed")
            found = classify(instance, master, source, macros[master])
            if len(found) != 1:
                unclassified.append(f"{instance} ({master}, {len(found)} classes)")
                continue
            classes[instance] = found[0]
            if master in names:
                copies[master] += 1
        if unclassified:
            print(f"{name}: {len(unclassified)} cells unclassified")
            for line in unclassified[:20]:
                print(f"  {line}")
            fail(f"{name} has unclassified cells")

        count = Counter(classes.values())
        placed = sum(count[c] for c in CLASSES)
        if placed + count[FILLER] + count[DECAP] + count[BLOCK] != len(components):
            fail(f"{name}: classes add up to {placed} placed cells, "
                 f"not {len(components)} components less fill and macros")
        count["Placed cells"] = placed
        count[DECAP_AREA] = round(float(sum(
            macros[master]["size"][0] * macros[master]["size"][1]
            for instance, (master, _, _) in components.items() if classes[instance] == DECAP)), 1)
        counts[name] = count
        print(f"{name}: {len(components)} components, {placed} placed cells, "
              f"{count[FILLER]} fillers, {count[DECAP]} decaps, {count[BLOCK]} macros and slices")

        netlist = Netlist(components, nets, macros, classes)
        blocks = []
        for instance, (master, place, _) in components.items():
            if master in names:
                width, height = macros[master]["size"]
                if place[2] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                blocks.append((place[0], place[1], place[0] + width, place[1] + height))
        served[name] = Counter()
        places[name] = Counter()
        ties[name] = Counter()
        for instance, kind in sorted(classes.items()):
            if kind == "Tie cells":
                ties[name][netlist.tie_loads(instance)] += 1
            if kind not in ("Repair buffers", "Hold buffers"):
                continue
            repair = repair_kind(instance)
            target = netlist.served(instance)
            served[name][(target, repair)] += 1
            master, (x, y, _), _ = components[instance]
            where = region(x, y, blocks)
            if where != "-":
                places[name][(target, where)] += 1
            root = "/".join(netlist.root(instance))
            ends = netlist.ends(instance)
            listing.append([name, instance, master, repair, target, f"{x:.2f}", f"{y:.2f}",
                            where, root, str(len(ends)), "/".join(ends[0])])

    # -- Report ---------------------------------------------------------------

    multiple = {name: max(1, copies[name]) for name in names}
    columns = names + ([ALL] if any(copies.values()) else [])
    values = {}
    for kind in ROWS:
        values[kind] = {name: counts[name][kind] for name in names}
        if ALL in columns:
            total = sum(counts[name][kind] * multiple[name] for name in names)
            values[kind][ALL] = round(total, 1) if isinstance(total, float) else total
    if args.counts:
        write_counts(args.counts, args.release, columns, values)

    if args.before:
        before, earlier = read_counts(args.before, columns)
        header = ["Class"] + [f"{column} {release}" for column in columns
                              for release in (before, args.release)]
        rows = [[kind] + [value for column in columns
                          for value in (earlier[kind][column], values[kind][column])] for kind in ROWS]
    else:
        suffix = f" {args.release}" if args.release else ""
        header = ["Class"] + [column + suffix for column in columns]
        rows = [[kind] + [values[kind][column] for column in columns] for kind in ROWS]
    sources = ", ".join(f"{name} {path}" for name, path in levels)
    if args.before:
        sources += f", and {args.before}"
    out = [f".. Generated by scripts/cell_classes.py from {sources}", "",
           "Placed cells by class", "", table(header, rows), ""]

    kinds = [kind for kind, _ in REPAIR_KINDS]
    for name in names:
        regions = sorted({where for _, where in places[name]})
        rows = []
        for target in SERVED + ["Total"]:
            row = [target]
            for kind in kinds:
                row.append(sum(served[name][(t, kind)] for t in SERVED if target in (t, "Total")))
            row.append(sum(row[1:]))
            for where in regions:
                row.append(sum(places[name][(t, where)] for t in SERVED if target in (t, "Total")))
            if row[len(kinds) + 1] or target == "Total":
                rows.append(row)
        header = ["Nets served"] + kinds + ["Total"] + [f"In {where}" for where in regions]
        out += [f"Repair and hold buffers of {name} by the nets they serve", "",
                table(header, rows), ""]

    rows = [[load] + [ties[name][load] for name in names]
            for load in sorted({load for name in names for load in ties[name]})]
    if rows:
        out += ["Tie cells by what they hold", "", table(["Tied pins"] + names, rows), ""]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(out))
    if args.list:
        heading = ["level", "instance", "master", "kind", "serves", "x_um", "y_um", "region",
                   "root", "ends", "first_end"]
        Path(args.list).write_text("\n".join("\t".join(row) for row in [heading] + listing) + "\n")
    print("\n".join(out))
    print(f"cell_classes: PASS, {sum(counts[n]['Placed cells'] for n in names)} placed cells "
          f"in {len(names)} levels, every one in exactly one class")


if __name__ == "__main__":
    main()
