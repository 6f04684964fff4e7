include = ["signoff/pna_core.limits.toml", "signoff/pna_core.common.toml"]
design  = "designs/pna_core_eco1.json"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules on the released top's GDS, which is ECO 1's, run
# with --only drc beside the whole run, which leaves them out at this size.
[files]
synth = "build/pna_core_eco1/synth.v"
def   = "build/pna_core_eco1/final.def"
gds   = "build/pna_core_eco1/final.gds"

[decks]
extra_rules = true
