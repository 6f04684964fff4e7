# ----------------------------------------------------------------------------
# pna_core_135_fast_power.toml : 135 MHz top power and IR drop, fast corner
# ----------------------------------------------------------------------------
include = "signoff/pna_core_135.toml"

# The 135 MHz top is judged at the fast corner as the 117.5 MHz tops are,
# from a configuration that make writes beside the run folder with each
# slice copy at the 135 MHz slice's own fast-corner power.
[power]
corner = "fast_1p32V_m40C"
