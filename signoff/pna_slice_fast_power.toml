# ----------------------------------------------------------------------------
# pna_slice_fast_power.toml : slice power and IR drop at the fast corner
# ----------------------------------------------------------------------------
include = "signoff/pna_slice.toml"

# The highest supply current is drawn at the fast corner, so the slice's
# electromigration and IR drop are also judged there.
[power]
corner = "fast_1p32V_m40C"
