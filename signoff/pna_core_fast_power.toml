# ----------------------------------------------------------------------------
# pna_core_fast_power.toml : top power and IR drop at the fast corner
# ----------------------------------------------------------------------------
include = "signoff/pna_core.toml"

# The highest supply current is drawn at the fast corner, so the top's
# electromigration and IR drop are also judged there.
[power]
corner = "fast_1p32V_m40C"

# Each slice copy must count with the slice's own fast-corner power, not with
# its whole run at the typical corner. The run is therefore started from a
# configuration that make writes beside the run folder, which includes this
# one and adds power.macro_mw.pna_slice from the slice's fast-corner run on
# the same slice layout.
