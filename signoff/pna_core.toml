include = "signoff/pna_core.limits.toml"
design  = "designs/pna_core.json"
patience = 3

[files]
synth = "build/pna_core/synth.v"
def   = "build/pna_core/final.def"
gds   = "build/pna_core/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pna_core_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pna_core_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan ports get 20% of the clk period from the tester side, in both modes.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 1.702]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 1.702]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 8.0]

# Shift mode keeps the functional budgets of the other ports.
[[timing.port]]
name      = ["smp_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.4]

[[timing.port]]
name      = ["apb_*"]
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name      = ["irq", "status*"]
modes     = ["shift"]
output_ns = [0.0, 4.7]
load_ff   = 20.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "pna_slice"
lef  = "build/pna_slice/views/pna_slice.lef"
gds  = "build/pna_slice/final.gds"
lib  = { slow = "build/pna_slice/views/pna_slice_slow.lib", typical = "build/pna_slice/views/pna_slice_typ.lib", fast = "build/pna_slice/views/pna_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and the chains stitched in the layout flow"

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
# The layout is built on the PDK's own technology LEF, which holds the
# TopMetal2 wide-line spacing table and the via rules the grid generator names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
