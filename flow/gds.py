# ----------------------------------------------------------------------------
# gds.py : stream a routed DEF with the kit's cell layouts
# ----------------------------------------------------------------------------
#
# klayout -zz -r flow/gds.py -rd design=DEF -rd out=GDS -rd macros="NAME ..."

import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = macros.split()

# -- Inputs ------------------------------------------------------------------

lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]

gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros
]

# -- Routed design -----------------------------------------------------------

# LEF paths are absolute, so the vias resolve wherever the DEF lies. Pins go
# to the kit's pin datatype with their labels, as the stream map gives them.
config = pya.LEFDEFReaderConfiguration()
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# -- Cell layouts ------------------------------------------------------------

# Every cell that the DEF places is replaced by the kit's own layout of it.
# Each GDS stays in a layout of its own, because the SRAMs share the names of
# subcells that differ between them.
libraries = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    found = [library for library in libraries if library.has_cell(cell.name)]
    if not found:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(found[0].cell(cell.name))

if missing:
    print("GDS ERROR: no layout for " + " ".join(sorted(set(missing))))
    sys.exit(1)

# No timestamps, so that the same DEF always streams to the same bytes.
layout.cleanup()
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("wrote %s with %d cells" % (out, layout.cells()))
