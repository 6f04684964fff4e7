include = ["signoff/pna_slice.limits.toml", "signoff/pna_slice.common.toml"]
design = "designs/pna_slice.json"

[files]
synth = "build/pna_slice/synth.v"
def   = "build/pna_slice/final.def"
gds   = "build/pna_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pna_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pna_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# make views-commit copies the views that integration reads into views/.
[[rebuilt]]
committed = "views/pna_slice/pna_slice.lef"
built     = "build/pna_slice/views/pna_slice.lef"

[[rebuilt]]
committed = "views/pna_slice/pna_slice_slow.lib"
built     = "build/pna_slice/views/pna_slice_slow.lib"

[[rebuilt]]
committed = "views/pna_slice/pna_slice_typ.lib"
built     = "build/pna_slice/views/pna_slice_typ.lib"

[[rebuilt]]
committed = "views/pna_slice/pna_slice_fast.lib"
built     = "build/pna_slice/views/pna_slice_fast.lib"
