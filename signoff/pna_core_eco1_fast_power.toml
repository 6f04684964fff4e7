# ----------------------------------------------------------------------------
# pna_core_eco1_fast_power.toml : ECO 1 top power and IR drop, fast corner
# ----------------------------------------------------------------------------
include = "signoff/pna_core_eco1.toml"

# The released top is judged at the fast corner as release 1.1's was, from a
# configuration that make writes beside the run folder with each slice copy
# at the slice's own fast-corner power.
[power]
corner = "fast_1p32V_m40C"
