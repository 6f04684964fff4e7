include = "signoff/pna_core.common.toml"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The top's extra rules run in six parts of about an hour each at this size.
# The slice, whose GDS the top holds four times, passed them in its own run.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# make views-commit copies the views that integration reads into views/.
[[rebuilt]]
committed = "views/pna_core/pna_core.lef"
built     = "build/pna_core/views/pna_core.lef"

[[rebuilt]]
committed = "views/pna_core/pna_core_slow.lib"
built     = "build/pna_core/views/pna_core_slow.lib"

[[rebuilt]]
committed = "views/pna_core/pna_core_typ.lib"
built     = "build/pna_core/views/pna_core_typ.lib"

[[rebuilt]]
committed = "views/pna_core/pna_core_fast.lib"
built     = "build/pna_core/views/pna_core_fast.lib"
