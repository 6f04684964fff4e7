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
