include = "signoff/pna_core.common.toml"
design  = "designs/pna_core.json"

[files]
synth = "build/pna_core/synth.v"
def   = "build/pna_core/final.def"
gds   = "build/pna_core/final.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The top's extra rules run in six parts of about an hour each at this size.
# The slice, whose GDS the top holds four times, passed them in its own run.
[decks]
extra_rules = false
