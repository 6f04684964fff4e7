#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_tm2_spacing.py : spacing of wide TopMetal2 lines (TM2.bR)
# ----------------------------------------------------------------------------
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
TECH_LEF = KIT / "libs.ref" / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
LAYER_MAP = KIT / "libs.tech" / "klayout" / "tech" / "sg13g2.map"

# TopMetal2 drawing, pin and fill
TOP_METAL2 = [(134, 0), (134, 2), (134, 22)]
WIDE = 5.0
SPACE = 5.0
RUN = 50.0
SHOWN = 10


def fail(message):
    print(f"check_tm2_spacing: FAIL, {message}")
    sys.exit(1)


def load(path):
    layout = db.Layout()
    if path.suffix.lower() == ".def":
        for needed in (TECH_LEF, LAYER_MAP):
            if not needed.is_file():
                fail(f"cannot decide: missing {needed}")
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.map_file = str(LAYER_MAP)
        config.lef_files = [str(TECH_LEF)]
        config.read_lef_with_def = False
        config.produce_cell_outlines = False
        options.lefdef_config = config
        layout.read(str(path), options)
    else:
        layout.read(str(path))
    return layout


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing between wide lines")
    parser.add_argument("layout", nargs="?", default="build/pna_core/final.def", help="the top's final DEF or GDS")
    args = parser.parse_args()

    path = Path(args.layout)
    if not path.is_file():
        fail(f"cannot decide: missing {path}")
    try:
        layout = load(path)
    except RuntimeError as error:
        fail(f"cannot decide: {path} could not be read ({error})")
    top = layout.top_cells()
    if len(top) != 1:
        fail(f"cannot decide: {path} has {len(top)} top cells")
    top = top[0]

    dbu = layout.dbu
    metal = db.Region()
    for layer, datatype in TOP_METAL2:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(db.RecursiveShapeIterator(layout, top, index))
    metal.merge()
    if metal.is_empty():
        fail(f"cannot decide: {path} has no TopMetal2")

    # -- Wide lines ------------------------------------------------------------

    # Opening by just over half of 5 um leaves the parts of each line that are
    # wider than 5 um.
    half = int(round(WIDE / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal

    # -- Facing edges ----------------------------------------------------------

    run = int(round(RUN / dbu)) + 1
    close = metal.space_check(int(round(SPACE / dbu)), False, db.Metrics.Projection, None, run, None)
    violations = []
    for pair in close.each():
        near_wide = [not (wide & db.Region(edge.bbox().enlarged(2, 2))).is_empty() for edge in (pair.first, pair.second)]
        if any(near_wide):
            violations.append(pair)

    print(f"{'item':<32} {'measured':>12} {'target':>14}  result")
    print("-" * 70)
    print(f"{'TopMetal2 polygons':<32} {metal.count():>12} {'-':>14}")
    print(f"{'parts wider than 5 um':<32} {wide.count():>12} {'-':>14}")
    worst = min((pair.distance() * dbu for pair in violations), default=None)
    print(f"{'close pairs, run over 50 um':<32} {len(violations):>12} {'0':>14}  {'FAIL' if violations else 'pass'}")
    if worst is not None:
        print(f"{'closest such pair':<32} {worst:>10.3f} um {'>= 5 um':>14}  FAIL")
    print("-" * 70)
    for pair in violations[:SHOWN]:
        box = pair.bbox()
        print(f"  {pair.distance() * dbu:.3f} um apart at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    print(f"read: {path} (TopMetal2 drawing, pin and fill)")
    print("not checked: other TopMetal2 rules, which the kit's DRC deck covers")
    if violations:
        fail(f"{len(violations)} wide TopMetal2 pairs closer than 5 um")
    print(f"check_tm2_spacing: PASS, {wide.count()} wide parts, none closer than 5 um over 50 um")


if __name__ == "__main__":
    main()
