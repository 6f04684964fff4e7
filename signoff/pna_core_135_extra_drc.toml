include = ["signoff/pna_core_135.limits.toml", "signoff/pna_core.common.toml"]
design  = "designs/pna_core_135.json"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules on the 135 MHz top's GDS run with --only drc beside
# the whole run, which leaves them out at this size.
[files]
synth = "build/pna_core_135/synth.v"
def   = "build/pna_core_135/final.def"
gds   = "build/pna_core_135/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "pna_slice"
lef  = "build/pna_slice_135/views/pna_slice.lef"
gds  = "build/pna_slice_135/final.gds"
lib  = { slow = "build/pna_slice_135/views/pna_slice_slow.lib", typical = "build/pna_slice_135/views/pna_slice_typ.lib", fast = "build/pna_slice_135/views/pna_slice_fast.lib" }
