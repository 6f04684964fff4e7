include = ["signoff/pna_slice_135.limits.toml", "signoff/pna_slice.common.toml"]
design = "designs/pna_slice_135.json"

[files]
synth = "build/pna_slice_135/synth.v"
def   = "build/pna_slice_135/final.def"
gds   = "build/pna_slice_135/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pna_slice_func_135.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pna_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# make GRADE=135 views-commit copies the views that integration reads into
# views/pna_slice_135/.
[[rebuilt]]
committed = "views/pna_slice_135/pna_slice.lef"
built     = "build/pna_slice_135/views/pna_slice.lef"

[[rebuilt]]
committed = "views/pna_slice_135/pna_slice_slow.lib"
built     = "build/pna_slice_135/views/pna_slice_slow.lib"

[[rebuilt]]
committed = "views/pna_slice_135/pna_slice_typ.lib"
built     = "build/pna_slice_135/views/pna_slice_typ.lib"

[[rebuilt]]
committed = "views/pna_slice_135/pna_slice_fast.lib"
built     = "build/pna_slice_135/views/pna_slice_fast.lib"
