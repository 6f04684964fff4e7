include = ["signoff/pna_core.limits.toml", "signoff/pna_core.common.toml"]
design  = "designs/pna_core.json"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules on the released top's GDS run with --only drc beside
# the whole run, which leaves them out at this size.
[files]
synth = "build/pna_core/synth.v"
def   = "build/pna_core/final.def"
gds   = "build/pna_core/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "pna_slice"
lef  = "build/pna_slice/views/pna_slice.lef"
gds  = "build/pna_slice/final.gds"
lib  = { slow = "build/pna_slice/views/pna_slice_slow.lib", typical = "build/pna_slice/views/pna_slice_typ.lib", fast = "build/pna_slice/views/pna_slice_fast.lib" }
