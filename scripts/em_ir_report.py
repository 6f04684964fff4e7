#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# em_ir_report.py : EM and IR reports of both levels
# ----------------------------------------------------------------------------
import argparse
import csv
import json
import math
import re
import struct
import subprocess
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy

import check_em
import check_ir_budget
from check_em import Unreadable

LEVELS = ("pna_slice", "pna_core")
CONFIGS = {"pna_slice": "signoff/pna_slice.toml", "pna_core": "signoff/pna_core.toml"}
SCALE = check_em.CURRENT_SCALE
SHOWN = 3
PICTURE_SIDE = 300
TOLERANCE = 0.002


# -- Sign-off run --------------------------------------------------------------

def check_of(report, name, folder):
    check = report.get("checks", {}).get(name)
    if not check:
        raise Unreadable(f"{folder}/report.json holds no {name} check")
    if check.get("status") not in ("pass", "fail"):
        raise Unreadable(f"the {name} check in {folder} has status {check.get('status')}")
    return check


def item_text(check, name, folder):
    for item in check.get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    raise Unreadable(f"{folder}/report.json has no item {name}")


def supply_nets(def_path):
    """Supply nets of a DEF with their use."""
    nets = {}
    for words in check_em.statements(def_path.read_text(), "SPECIALNETS"):
        if words[0] != "-":
            continue
        use = re.search(r"\+\s*USE\s+(POWER|GROUND)\b", " ".join(words))
        if use:
            nets[words[1]] = use[1]
    if not nets:
        raise Unreadable(f"{def_path} has no supply nets")
    return nets


def die_area(def_path):
    text = def_path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{def_path} has no UNITS or rectangular DIEAREA")
    return tuple(float(value) / float(units[1]) for value in die.groups())


def read_run(folder, level):
    """Power, drop and current files of one sign-off run."""
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Unreadable(f"missing {report_path}")
    report = json.loads(report_path.read_text())
    name = report.get("name", "")
    if name != level and not name.startswith(level + "_"):
        raise Unreadable(f"{report_path} is the run of {name!r}, not of {level}")
    power = check_of(report, "power", folder)
    drop = check_of(report, "ir", folder)

    total = item_text(power, "total", folder)
    found = re.search(r"corner\s+(\S+)", total)
    if not found:
        raise Unreadable(f"{folder}: cannot read the corner from '{total}'")
    corner = found[1]
    volts = re.search(r"_(\d+)p(\d+)V_", corner)
    if not volts:
        raise Unreadable(f"{folder}: corner {corner} names no supply voltage")
    supply = float(f"{volts[1]}.{volts[2]}")
    power_mw = power.get("figures", {}).get("power_mw", {}).get("value")
    if power_mw is None:
        raise Unreadable(f"{folder}: the power check gives no power_mw")
    period = re.search(r"signs it off at\s+([\d.]+)\s*ns", item_text(power, "period/clk", folder))
    if not period:
        raise Unreadable(f"{folder}: the power check gives no clk period")

    def_path = folder / "layout" / "final.def"
    if not def_path.is_file():
        raise Unreadable(f"missing {def_path}")
    nets = supply_nets(def_path)

    rails = {}
    for net, use in nets.items():
        text = item_text(drop, f"drop/{net}", folder)
        stated = re.match(r"\s*([\d.eE+-]+)\s*%\s*\(at most\s*([\d.]+)\).*?([\d.eE+-]+)\s*mV", text)
        if not stated:
            raise Unreadable(f"{folder}: cannot read drop/{net} '{text}'")
        rails[net] = {"use": use, "stated_pct": float(stated[1]), "limit_pct": float(stated[2]),
                      "stated_mv": float(stated[3])}
        if abs(1e3 * supply * rails[net]["stated_pct"] / 100 - rails[net]["stated_mv"]) > 0.01 * rails[net]["stated_mv"] + 0.002:
            raise Unreadable(f"{folder}: drop/{net} does not fit a supply of {supply} V")

    instances_path = folder / "power" / "instances.tsv"
    if not instances_path.is_file():
        raise Unreadable(f"missing {instances_path}")
    masters, watts = {}, {}
    with open(instances_path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{instances_path} has an unknown header: {header}")
        for line, row in enumerate(reader, start=2):
            try:
                masters[row[0]] = row[1]
                watts[row[0]] = float(row[5])
            except (IndexError, ValueError):
                raise Unreadable(f"{instances_path} line {line} cannot be read")

    return {"folder": folder, "report": report, "name": name, "verdict": report.get("verdict", "none"),
            "corner": corner, "supply": supply, "period_ns": float(period[1]), "power_mw": power_mw,
            "power_notes": power.get("notes", []), "ir_notes": drop.get("notes", []), "def": def_path,
            "nets": nets, "rails": rails, "masters": masters, "watts": watts, "die": die_area(def_path)}


# -- IR drop -------------------------------------------------------------------

def read_drops(run, net):
    """Drop at every instance pin of one rail, in volts."""
    path = run["folder"] / "ir" / f"{check_em.file_stem(net)}.voltage.csv"
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 6 or "Voltage" not in header[5]:
            raise Unreadable(f"{path.name} has an unknown header: {header}")
        for line, row in enumerate(reader, start=2):
            try:
                volts = float(row[5])
                points.append((row[0], float(row[3]), float(row[4]), volts))
            except (IndexError, ValueError):
                raise Unreadable(f"{path} line {line} cannot be read")
    if not points:
        raise Unreadable(f"{path} holds no pin")
    power = run["nets"][net] == "POWER"
    return [(name, x, y, run["supply"] - volts if power else volts) for name, x, y, volts in points], path


def worst_drop(run, net):
    points, path = read_drops(run, net)
    # A filler on the same rail shows the same drop, so the worst cell is
    # taken among those that draw power.
    powered = [point for point in points if run["watts"].get(point[0], 0.0) > 0.0] or points
    name, x, y, drop = max(powered, key=lambda point: point[3])
    rail = run["rails"][net]
    if abs(1e3 * drop - rail["stated_mv"]) > 0.005 * rail["stated_mv"] + 0.002:
        raise Unreadable(f"{path} gives {1e3 * drop:.4f} mV, the run's report {rail['stated_mv']} mV")
    return {"name": name, "x": x, "y": y, "volts": drop, "pct": 100 * drop / run["supply"], "points": points}


# -- Electromigration ----------------------------------------------------------

def macro_lefs(config):
    return [entry.get("lef") or str(check_em.SRAM_LEF / f"{entry['name']}.lef") for entry in config.get("macro", [])]


def electromigration(run, config):
    args = argparse.Namespace(tech_lef=str(check_em.TECH_LEF), cell_lef=str(check_em.CELL_LEF), lef=macro_lefs(config),
                              def_file=str(run["def"]), ir_dir=str(run["folder"] / "ir"))
    for lef in args.lef:
        if not Path(lef).is_file():
            raise Unreadable(f"missing LEF {lef}")
    rows, counted, unmatched, read_files, order = check_em.check(args)
    return {"rows": {layer: sorted(found, reverse=True) for layer, found in rows.items()}, "counted": counted,
            "unmatched": unmatched, "order": order, "read": read_files}


# -- Supply taps ---------------------------------------------------------------

def inside(rect, point):
    return rect[0] - TOLERANCE <= point[0] <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= point[1] <= rect[3] + TOLERANCE


def tap_shapes(level, config, ports, layers):
    """The feed shapes of each rail: the configured sources at the top, the supply pins in a block."""
    taps = defaultdict(list)
    sources = config.get("power", {}).get("sources", {})
    if sources:
        for net, points in sources.items():
            for layer, x, y in points:
                found = [rect for shape_layer, rect in ports.get(net, []) if shape_layer == layer and inside(rect, (x, y))]
                if len(found) != 1:
                    raise Unreadable(f"{level}: source {net} {layer} ({x}, {y}) lies on {len(found)} pin shapes")
                taps[net].append((layer, found[0], (x, y)))
    else:
        for net, shapes in ports.items():
            for layer, rect in shapes:
                taps[net].append((layer, rect, ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)))
    for net, found in taps.items():
        for layer, _, _ in found:
            if layers.get(layer, {}).get("limit") is None:
                raise Unreadable(f"{layer} has no DC limit in the technology LEF")
    return taps


def tap_currents(run, taps):
    """Current out of each tap: the solver's segments with one end on the tap's shape."""
    result = {}
    for net, found in taps.items():
        path = run["folder"] / "ir" / f"{check_em.file_stem(net)}.current.csv"
        if not path.is_file():
            raise Unreadable(f"missing {path}")
        amperes = [0.0] * len(found)
        exits = [[] for _ in found]
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                raise Unreadable(f"{path.name} has an unknown header: {header}")
            for line, row in enumerate(reader, start=2):
                try:
                    ends = ((row[0], (float(row[1]), float(row[2]))), (row[3], (float(row[4]), float(row[5]))))
                    current = abs(float(row[6]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path} line {line} cannot be read")
                for number, (layer, rect, _) in enumerate(found):
                    on = [end_layer == layer and inside(rect, point) for end_layer, point in ends]
                    if on[0] != on[1]:
                        amperes[number] += current
                        exits[number].append((ends[0] if on[0] else ends[1], ends[1] if on[0] else ends[0], current))
        result[net] = [{"layer": layer, "rect": rect, "at": at, "amperes": amperes[number], "exits": exits[number]}
                       for number, (layer, rect, at) in enumerate(found)]
    return result


def tap_limits(run, currents, layers, tech_vias):
    """The wire and via that each tap's whole current passes, with their derated limits in mA."""
    nets, vias, _, ports = check_em.read_def(run["def"], tech_vias, layers)
    for net, found in currents.items():
        index = check_em.Index()
        for layer, rect, *path in nets[net]["wires"]:
            index.add(layer, rect, {"direction": path[0] if path else None, "width": path[1] if path else None})
        for layer, rect in ports.get(net, []):
            index.add(layer, rect, {})
        via_index = check_em.Index()
        for number, (name, (x, y)) in enumerate(nets[net]["vias"]):
            metal = [layer for layer in vias[name] if layers.get(layer, {}).get("type") == "ROUTING"]
            item = {"id": number, "name": name, "at": (x, y), "pair": frozenset(metal)}
            for layer in metal:
                for rect in vias[name][layer]:
                    via_index.add(layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3]), item)

        for tap in found:
            if not tap["exits"]:
                raise Unreadable(f"{net} tap at ({tap['at'][0]:.2f}, {tap['at'][1]:.2f}) has no segment leaving it")
            where = f"{net} tap at ({tap['at'][0]:.2f}, {tap['at'][1]:.2f})"
            elements = []

            # Out along the tap's own layer
            lateral = [entry for entry in tap["exits"] if entry[0][0] == entry[1][0]]
            if lateral:
                (_, point), (_, outer), _ = max(lateral, key=lambda entry: entry[2])
                along = "horizontal" if abs(outer[0] - point[0]) >= abs(outer[1] - point[1]) else "vertical"
                widths = [check_em.cross_width(rect, along, item) for rect, item in index.at(tap["layer"], point)]
                if not widths:
                    raise Unreadable(f"{where}: no {tap['layer']} wire at ({point[0]:.2f}, {point[1]:.2f})")
                elements.append((f"{tap['layer']} {max(widths):.2f} um", max(widths) * check_em.DERATE * layers[tap["layer"]]["limit"]))

            # Out through via arrays
            arrays = {}
            for (_, point), (other, _), current in (entry for entry in tap["exits"] if entry[0][0] != entry[1][0]):
                pair = frozenset((tap["layer"], other))
                hits = [item for _, item in via_index.at(tap["layer"], point) if item["pair"] == pair]
                if not hits:
                    # The solver may put a via's node just off its drawn
                    # array, as the electromigration check also allows.
                    hits = [item for _, item in sorted(via_index.near(tap["layer"], point, pair, check_em.VIA_REACH), key=lambda entry: entry[0])]
                if not hits:
                    raise Unreadable(f"{where}: a segment at ({point[0]:.2f}, {point[1]:.2f}) leaves through no via")
                arrays.setdefault(hits[0]["id"], [hits[0], other, 0.0])[2] += current
            if len(arrays) == 1:
                item, other, _ = next(iter(arrays.values()))
                shapes = vias[item["name"]]
                cut = [layer for layer in shapes if layers[layer]["type"] == "CUT"][0]
                cuts = len(shapes[cut])
                elements.append((f"{cut} {cuts} cuts", cuts * check_em.DERATE * layers[cut]["limit"]))
                widths = [min(rect[2] - rect[0], rect[3] - rect[1]) if item.get("width") is None else item["width"]
                          for rect, item in index.at(other, item["at"])]
                if not widths:
                    raise Unreadable(f"{where}: its via lands on no {other} wire")
                elements.append((f"{other} {max(widths):.2f} um", max(widths) * check_em.DERATE * layers[other]["limit"]))
            elif arrays:
                # A strap pin feeds many via arrays along its length, so the
                # strap's own width bounds its current.
                rect = tap["rect"]
                width = min(rect[2] - rect[0], rect[3] - rect[1])
                elements.append((f"{tap['layer']} {width:.2f} um, {len(arrays)} arrays", width * check_em.DERATE * layers[tap["layer"]]["limit"]))
            tap["elements"] = elements


# -- Pictures ------------------------------------------------------------------

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
}
COLOURS = numpy.array([(48, 18, 59), (40, 120, 240), (30, 200, 160), (160, 230, 50), (250, 180, 30), (200, 30, 10)], float)


def colour(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(COLOURS) - 2)
    share = (position - low)[..., None]
    return (COLOURS[low] * (1 - share) + COLOURS[low + 1] * share).astype(numpy.uint8)


def write_png(path, image, description):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"tEXt", b"Description\x00" + description.encode("latin-1"))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw_text(image, text, left, top, scale=2):
    for number, character in enumerate(text):
        for row, bits in enumerate(GLYPHS[character].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (6 * number + column) * scale
                    y = top + row * scale
                    image[y:y + scale, x:x + scale] = 0


def fill_gaps(drop, passes=2):
    """Empty pixels between cell rows take the worst of their neighbours."""
    for _ in range(passes):
        padded = numpy.pad(drop, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:1 + dy + drop.shape[0], 1 + dx:1 + dx + drop.shape[1]]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        known = ~numpy.isnan(around)
        best = numpy.where(known, around, -numpy.inf).max(axis=0)
        drop = numpy.where(numpy.isnan(drop) & known.any(axis=0), best, drop)
    return drop


def picture(path, run, net, points, worst, macros, blocks, components, feeds):
    """Drop over the die: SRAMs over their outline, cells as points, blocks in grey, feeds in black."""
    x0, y0, x1, y1 = run["die"]
    step = max(x1 - x0, y1 - y0) / PICTURE_SIDE
    width, height = math.ceil((x1 - x0) / step), math.ceil((y1 - y0) / step)
    column = lambda x: min(max(int((x - x0) / step), 0), width - 1)
    row = lambda y: min(max(int((y1 - y) / step), 0), height - 1)
    area = lambda rect: (slice(row(rect[3]), row(rect[1]) + 1), slice(column(rect[0]), column(rect[2]) + 1))

    cells = numpy.array([(row(y), column(x), volts) for name, x, y, volts in points
                         if components.get(name, (None,))[0] not in macros])
    flat = numpy.full(height * width, -numpy.inf)
    if len(cells):
        numpy.maximum.at(flat, cells[:, 0].astype(int) * width + cells[:, 1].astype(int), cells[:, 2])
    drop = fill_gaps(numpy.where(numpy.isfinite(flat), flat, numpy.nan).reshape(height, width))

    by_instance = defaultdict(float)
    for name, x, y, volts in points:
        by_instance[name] = max(by_instance[name], volts)
    grey = []
    for name, volts in by_instance.items():
        master, origin, orientation = components.get(name, (None, None, None))
        if master in macros:
            size = macros[master]["size"]
            rect = check_em.place_rect((0, 0) + size, size, orientation, origin)
            if master in blocks:
                grey.append(rect)
            else:
                drop[area(rect)] = volts

    image = numpy.full((height, width, 3), 255, numpy.uint8)
    known = ~numpy.isnan(drop)
    image[known] = colour(drop[known] / worst)
    for rect in grey:
        image[area(rect)] = 200
    for rect in feeds:
        centre_x, centre_y = column((rect[0] + rect[2]) / 2), row((rect[1] + rect[3]) / 2)
        image[max(centre_y - 3, 0):centre_y + 4, max(centre_x - 3, 0):centre_x + 4] = 0
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0

    label = f"{1e3 * worst:.3g} mV"
    bar_width = 24
    margin = 12 * len(label) + 16
    canvas = numpy.full((height + 40, width + bar_width + margin + 20, 3), 255, numpy.uint8)
    canvas[20:20 + height, 10:10 + width] = image
    canvas[20:20 + height, width + 20:width + 20 + bar_width] = colour(numpy.linspace(1.0, 0.0, height))[:, None, :]
    draw_text(canvas, label, width + bar_width + 26, 20)
    draw_text(canvas, "0", width + bar_width + 26, 6 + height)
    write_png(path, canvas, f"{net} drop of {run['name']} at {run['corner']}, written by scripts/em_ir_report.py")


# -- Report --------------------------------------------------------------------

def table(lines, widths):
    """Rows in columns; a negative width aligns left."""
    return ["  ".join(f"{cell:<{-width}}" if width < 0 else f"{cell:>{width}}" for cell, width in zip(line, widths)).rstrip()
            for line in lines]


def level_report(level, runs, other_runs, data, config, layers, pictures, commit):
    title = f"EM and IR report of {level}"
    lines = [title, "=" * len(title), ""]
    corners = [run["corner"] for run in runs]
    lines.append(f"written by scripts/em_ir_report.py at commit {commit}")
    lines.append("")

    # Runs
    lines.append("1. Sign-off runs read")
    lines.append("")
    lines += table([["corner", "configuration", "verdict", "folder"]] +
                   [[run["corner"], run["name"], run["verdict"], str(run["folder"])]
                    for run in runs], [-16, -22, -8, -40])
    lines.append("")

    # Power
    lines.append("2. Power of the workload")
    lines.append("")
    blocks = {entry["name"] for entry in config.get("macro", []) if entry.get("lef")}
    rows = [["", *corners]]
    classes = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for run in runs:
        for name, master in run["masters"].items():
            kind = "hardened blocks" if master in blocks else "SRAMs" if master.startswith("RM_IHPSG13") else "standard cells"
            classes[run["corner"]][kind] += run["watts"][name]
            if master in blocks and run is runs[0]:
                counts[master] += 1
    rows.append(["supply V", *[f"{run['supply']:.2f}" for run in runs]])
    rows.append(["total mW", *[f"{run['power_mw']:.2f}" for run in runs]])
    rows.append(["standard cells mW", *[f"{1e3 * classes[run['corner']]['standard cells']:.2f}" for run in runs]])
    rows.append(["SRAMs mW", *[f"{1e3 * classes[run['corner']]['SRAMs']:.2f}" for run in runs]])
    per_copy = {}
    if counts:
        copies = sum(counts.values())
        for run in runs:
            per_copy[run["corner"]] = (run["power_mw"] - 1e3 * sum(classes[run["corner"]].values())) / copies
        rows.append([f"{copies} hardened blocks mW", *[f"{copies * per_copy[run['corner']]:.2f}" for run in runs]])
    rows.append(["current a rail mA", *[f"{run['power_mw'] / run['supply']:.2f}" for run in runs]])
    lines += table(rows, [-22] + [16] * len(runs))
    lines.append("")
    for run in runs:
        for note in run["power_notes"]:
            lines.append(f"{run['corner']}: {note}")
    lines.append("")

    # IR drop
    lines.append("3. Static IR drop")
    lines.append("")
    share = check_ir_budget.SHARES[level]
    ir_misses = 0
    rows = [["rail", "corner", "mV", "%", f"% at {SCALE}x", "budget %", "result", "place um", "instance"]]
    for net in runs[0]["nets"]:
        for run in runs:
            worst = data[run["corner"]]["drop"][net]
            scaled = SCALE * worst["pct"]
            ir_misses += scaled > share
            rows.append([net, run["corner"], f"{1e3 * worst['volts']:.3f}", f"{worst['pct']:.3f}", f"{scaled:.3f}",
                         f"{share:.2f}", "pass" if scaled <= share else "FAIL", f"({worst['x']:.1f}, {worst['y']:.1f})", worst["name"]])
    lines += table(rows, [-5, -16, 7, 6, 10, 9, -6, -20, -30])
    lines.append("")
    lines.append(f"Both levels, the worst drops added at {SCALE} x, against {check_ir_budget.TOTAL}% a rail:")
    lines.append("")
    rows = [["rail", "corner", "pna_core %", "pna_slice %", "sum %", "budget %", "result", "at a slice %", "slice"]]
    for net in runs[0]["nets"]:
        for run, other in zip(runs, other_runs):
            pair = {level: data[run["corner"]]["drop"][net], other["level"]: other["drop"][net]}
            core, block = pair["pna_core"], pair["pna_slice"]
            total = SCALE * (core["pct"] + block["pct"])
            ir_misses += total > check_ir_budget.TOTAL
            top = data[run["corner"]] if level == "pna_core" else other
            at_blocks = [(volts, name) for name, volts in top["at_blocks"][net].items()]
            stacked = max(at_blocks) if at_blocks else (None, "-")
            stacked_pct = SCALE * (100 * stacked[0] / top["supply"] + block["pct"]) if at_blocks else None
            rows.append([net, run["corner"], f"{SCALE * core['pct']:.3f}", f"{SCALE * block['pct']:.3f}", f"{total:.3f}",
                         f"{check_ir_budget.TOTAL:.2f}", "pass" if total <= check_ir_budget.TOTAL else "FAIL",
                         f"{stacked_pct:.3f}" if stacked_pct is not None else "-", stacked[1]])
    lines += table(rows, [-5, -16, 10, 11, 7, 9, -6, 12, -10])
    lines.append("")
    lines.append("'at a slice' adds the top's drop at the worst slice instance to the slice's own worst drop.")
    lines.append("")

    # Electromigration
    lines.append(f"4. Electromigration at {SCALE} x the current, against {check_em.DERATE:.0%} of the LEF's DC limits")
    lines.append("")
    order = data[corners[0]]["em"]["order"]
    rows = [["layer", "limit", "unit", "items", *[part for corner in corners for part in (f"{corner} worst", "use", "over")]]]
    misses = 0
    for layer in order:
        if all(layer not in data[corner]["em"]["counted"] for corner in corners):
            continue
        row = [layer, f"{check_em.DERATE * layers[layer]['limit']:.3f}", "mA/cut" if "Via" in layer else "mA/um",
               str(data[corners[0]]["em"]["counted"][layer])]
        for corner in corners:
            found = data[corner]["em"]["rows"].get(layer, [])
            over = sum(1 for entry in found if entry[0] > 1.0)
            misses += over
            row += [f"{found[0][1]:.4f}", f"{found[0][0]:.1%}", str(over)] if found else ["-", "-", "0"]
        rows.append(row)
    lines += table(rows, [-10, 7, -6, 7] + [22, 6, 4] * len(corners))
    lines.append("")
    for corner in corners:
        lines.append(f"Worst items at {corner}:")
        lines.append("")
        rows = [["layer", "value", "use", "where"]]
        for layer in order:
            for use, value, limit, where in data[corner]["em"]["rows"].get(layer, [])[:SHOWN]:
                rows.append([layer, f"{value:.4f}", f"{use:.1%}", where + ("  OVER" if use > 1.0 else "")])
        lines += table(rows, [-10, 8, 6, -60])
        lines.append("")
    for corner in corners:
        found = data[corner]["em"]["unmatched"]
        if found:
            lines.append(f"{corner}: segments matched to no shape: " + ", ".join(f"{layer} {len(items)}" for layer, items in sorted(found.items())))
    lines.append(f"Items over the derated limit: {misses}")
    lines.append("")

    # Taps
    what = "taps" if config.get("power", {}).get("sources") else "supply pins"
    lines.append(f"5. Current of the {what}")
    lines.append("")
    rows = [["rail", "at um", *[f"{corner} mA" for corner in corners], f"x{SCALE} mA", "wire", "limit mA", *["use" for _ in corners]]]
    tap_misses = 0
    for net in runs[0]["nets"]:
        for number, tap in enumerate(data[corners[0]]["taps"][net]):
            same = [data[corner]["taps"][net][number] for corner in corners]
            peak = max(entry["amperes"] for entry in same)
            for element, (name, limit) in enumerate(tap["elements"]):
                uses = [SCALE * 1e3 * entry["amperes"] / dict(entry["elements"])[name] for entry in same]
                tap_misses += sum(1 for use in uses if use > 1.0)
                first = element == 0
                rows.append([net if first else "", f"({tap['at'][0]:.1f}, {tap['at'][1]:.1f})" if first else "",
                             *([f"{1e3 * entry['amperes']:.2f}" for entry in same] if first else ["" for _ in same]),
                             f"{SCALE * 1e3 * peak:.2f}" if first else "", name, f"{limit:.1f}", *[f"{use:.1%}" for use in uses]])
        totals = [sum(entry["amperes"] for entry in data[corner]["taps"][net]) for corner in corners]
        rows.append([net, "sum", *[f"{1e3 * value:.2f}" for value in totals], "", "", "", *["" for _ in corners]])
    lines += table(rows, [-5, -20, *[21 for _ in corners], 9, -30, 9, *[6 for _ in corners]])
    lines.append("")
    lines.append(f"The {SCALE} x column takes the higher of the corners. Wire is each wire or via array that the "
                 "whole current passes, with its derated limit.")
    lines.append("")

    # Pictures
    lines.append("6. Pictures of the drop")
    lines.append("")
    for name, net, corner, worst in pictures:
        lines.append(f"{name}: {net} at {corner}, 0 to {1e3 * worst:.3f} mV")
    lines.append("")

    # Left out
    lines.append("7. Left out of the analysis")
    lines.append("")
    for run in runs:
        for note in run["ir_notes"]:
            lines.append(f"- {run['corner']}: {note}")
    left_out = [
        "Power is the average over the window of the workload run that the sign-off configuration gives "
        "([power] from_ns, noted above); a run without a window averages from the start, where the transforms "
        "and readout have not begun, and lies below the steady peak workload.",
        "Activity comes from a simulation without cell delays, so glitch power is not counted.",
        "Drop is static, from average currents. Dynamic drop, supply noise and decoupling are not analysed.",
        "The grid has the same sheet resistances at every corner, so the higher resistance of hot metal is not modelled.",
        "Feeds are ideal sources at the taps or pins. The package, bond wires and anything outside the block are not modelled.",
        "The IR budget adds the two levels' worst drops as if they met at one place.",
        "Electromigration is judged on DC average currents against the LEF's single DCCURRENTDENSITY value, "
        "derated to 60%. No RMS or peak limits and no temperature table are applied.",
        "Wires inside the standard cells and SRAM macros are not judged.",
    ]
    if level == "pna_core":
        left_out.append("Each slice copy counts with the slice's power at the same corner (" +
                        ", ".join(f"{value:.2f} mW at {corner}" for corner, value in per_copy.items()) +
                        "), and its current enters the top's grid as the solver spreads an instance's power. "
                        "The slice's own grid is judged only in its own run.")
    else:
        left_out += [
            "The slice's power is that of u_slice0 in the top's workload, and every copy is taken to draw as much.",
            "The supply pins on TopMetal1 are the ideal feed, so their straps carry no current in the solver. "
            "The current of each pin against the strap's width (section 5) bounds them.",
        ]
    lines += [f"- {entry}" for entry in left_out]
    lines.append("")
    return lines, ir_misses + misses + tap_misses


def git_commit():
    try:
        found = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        return found.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (not a git checkout)"


def main():
    parser = argparse.ArgumentParser(description="EM and IR reports of both levels from sign-off runs")
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("SLICE_RUN", "CORE_RUN"),
                        help="sign-off run folders of pna_slice and pna_core at one corner; repeat for more corners")
    parser.add_argument("--slice-config", default=CONFIGS["pna_slice"],
                        help=f"sign-off configuration of the slice's runs (default: {CONFIGS['pna_slice']})")
    parser.add_argument("--core-config", default=CONFIGS["pna_core"],
                        help=f"sign-off configuration of the top's runs (default: {CONFIGS['pna_core']})")
    parser.add_argument("--out", required=True, help="folder for the reports and pictures")
    args = parser.parse_args()

    out = Path(args.out)
    try:
        paths = {"pna_slice": args.slice_config, "pna_core": args.core_config}
        for path in paths.values():
            if not Path(path).is_file():
                raise Unreadable(f"missing {path}")
        configs = {level: check_em.load_config(path) for level, path in paths.items()}
        layers, _, tech_vias = check_em.read_tech(check_em.TECH_LEF)
        runs = {level: [] for level in LEVELS}
        data = {level: {} for level in LEVELS}
        for pair in args.run:
            found = {level: read_run(folder, level) for level, folder in zip(LEVELS, pair)}
            if found["pna_slice"]["corner"] != found["pna_core"]["corner"]:
                raise Unreadable(f"{pair[0]} is at {found['pna_slice']['corner']}, {pair[1]} at {found['pna_core']['corner']}")
            for level in LEVELS:
                if found[level]["corner"] in data[level]:
                    raise Unreadable(f"two runs of {level} at {found[level]['corner']}")
                runs[level].append(found[level])

        # Both levels and every corner of one speed grade
        periods = sorted({run["period_ns"] for level in LEVELS for run in runs[level]})
        if len(periods) != 1:
            raise Unreadable(f"the runs time clk at {' and '.join(f'{value:g}' for value in periods)} ns, not at one period")

        out.mkdir(parents=True, exist_ok=True)
        pictures = {level: [] for level in LEVELS}
        for level in LEVELS:
            config = configs[level]
            macros = {}
            for lef in macro_lefs(config):
                check_em.read_macro_lef(Path(lef), macros)
            blocks = {entry["name"] for entry in config.get("macro", []) if entry.get("lef")}
            for run in runs[level]:
                entry = {"level": level, "supply": run["supply"], "drop": {}, "at_blocks": {}}
                _, _, components, ports = check_em.read_def(run["def"], tech_vias, layers)
                taps = tap_shapes(level, config, ports, layers)
                for net in run["nets"]:
                    worst = worst_drop(run, net)
                    entry["drop"][net] = worst
                    entry["at_blocks"][net] = {}
                    for name, x, y, volts in worst["points"]:
                        if run["masters"].get(name) in blocks:
                            entry["at_blocks"][net][name] = max(volts, entry["at_blocks"][net].get(name, 0.0))
                    name = f"em_ir_{level}_{net}_{run['corner']}.png"
                    feeds = [rect for _, rect, _ in taps[net]] if config.get("power", {}).get("sources") else []
                    picture(out / name, run, net, worst["points"], worst["volts"], macros, blocks, components, feeds)
                    pictures[level].append((name, net, run["corner"], worst["volts"]))
                entry["em"] = electromigration(run, config)
                entry["taps"] = tap_currents(run, taps)
                tap_limits(run, entry["taps"], layers, tech_vias)
                for net, found in entry["taps"].items():
                    total = sum(tap["amperes"] for tap in found)
                    expected = run["power_mw"] / run["supply"] / 1e3
                    if abs(total - expected) > 0.02 * expected:
                        raise Unreadable(f"{level} {run['corner']}: the {net} feeds carry {1e3 * total:.2f} mA, "
                                         f"the power gives {1e3 * expected:.2f} mA")
                for worst in entry["drop"].values():
                    del worst["points"]
                data[level][run["corner"]] = entry
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"em_ir_report: cannot write the reports: {error}")
        sys.exit(1)

    commit = git_commit()
    failed = 0
    for level in LEVELS:
        other = "pna_core" if level == "pna_slice" else "pna_slice"
        other_runs = [data[other][run["corner"]] for run in runs[level]]
        lines, misses = level_report(level, runs[level], other_runs, data[level], configs[level], layers, pictures[level], commit)
        unmatched = sum(len(items) for entry in data[level].values() for items in entry["em"]["unmatched"].values())
        (out / f"em_ir_{level}.txt").write_text("\n".join(lines))
        print(f"em_ir_report: {out / f'em_ir_{level}.txt'}, {len(pictures[level])} pictures, "
              f"{misses} items over their limit, {unmatched} segments unmatched")
        failed += unmatched
    if failed:
        print("em_ir_report: some segments matched no shape, so the EM tables are incomplete")
        sys.exit(1)


if __name__ == "__main__":
    main()
