# ----------------------------------------------------------------------------
# gds.py : pna_core GDS from the routed DEF and the slice GDS
# ----------------------------------------------------------------------------
#
# klayout -zz -r flow/pna_core/gds.py -rd design=DEF -rd out=GDS
#   -rd macros="NAME ..." -rd block_lef=LEF -rd block_gds=GDS

import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = macros.split()

# -- Inputs ------------------------------------------------------------------

cell_gds = os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]
lef_files.append(os.path.abspath(block_lef))

gds_files = [cell_gds]
gds_files += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros]
gds_files.append(block_gds)

# -- Routed design -----------------------------------------------------------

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

# Each placed cell takes the layout of the first file that holds it: the
# kit's cells, the top's SRAMs, then the hardened slice. Every file stays in
# a layout of its own, because the SRAMs of both levels share the names of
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

# The slice keeps its own copies of the kit's cells under numbered names, so
# that its cell stays equal to the slice's own GDS.
layout.cleanup()
layout.write(out)
print("wrote %s with %d cells" % (out, layout.cells()))
