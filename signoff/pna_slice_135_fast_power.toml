# ----------------------------------------------------------------------------
# pna_slice_135_fast_power.toml : 135 MHz slice power and IR drop, fast corner
# ----------------------------------------------------------------------------
include = "signoff/pna_slice_135.toml"

# The highest supply current is drawn at the fast corner, so the slice's
# electromigration and IR drop are also judged there.
[power]
corner = "fast_1p32V_m40C"
