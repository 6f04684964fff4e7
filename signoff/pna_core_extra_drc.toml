include = "signoff/pna_core.common.toml"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules on the top's GDS, run once with --only drc beside the
# whole run, which leaves them out at this size.
[decks]
extra_rules = true
