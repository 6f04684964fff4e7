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
