# ----------------------------------------------------------------------------
# pna_core_fast_power.toml : top power and IR drop at the fast corner
# ----------------------------------------------------------------------------
include = "signoff/pna_core.toml"

# The highest supply current is drawn at the fast corner, so the top's
# electromigration and IR drop are also judged there.
[power]
corner = "fast_1p32V_m40C"

# A slice copy would otherwise count with its own whole run's power, which is
# at the typical corner. This is the slice's power at the fast corner, from
# signoff/pna_slice_fast_power.toml on the same slice layout.
macro_mw.pna_slice = 20.733
