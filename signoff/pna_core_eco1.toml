include = ["signoff/pna_core.limits.toml", "signoff/pna_core.common.toml"]
design  = "designs/pna_core_eco1.json"

# The ECO's netlist is synthesized again from the patched RTL, and its layout
# is release 1.1's routed top with the spare cells connected in metal.
[files]
synth = "build/pna_core_eco1/synth.v"
def   = "build/pna_core_eco1/final.def"
gds   = "build/pna_core_eco1/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pna_core_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pna_core_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan port budgets in func
# ----------------------------------------------------------------------------
# Scan ports get 20% of the clk period from the tester side.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 1.702]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 1.702]

# ----------------------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------------------
[[macro]]
name = "pna_slice"
lef  = "build/pna_slice/views/pna_slice.lef"
gds  = "build/pna_slice/final.gds"
lib  = { slow = "build/pna_slice/views/pna_slice_slow.lib", typical = "build/pna_slice/views/pna_slice_typ.lib", fast = "build/pna_slice/views/pna_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Every cell of release 1.1's top stays in place with its size, so only the
# metal and via layers may change. Of those, the supply's TopVia2 and
# TopMetal2, which carry no signal, are held too.
[frozen]
start  = "build/pna_core/final.def"
keep   = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["TopVia2", "TopMetal2"]
reason = "ECO 1 is a metal-only change on the released base layers of release 1.1"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The specification's bound on the nets that ECO 1 routes again.
[[goal]]
figure = "nets_rerouted"
max    = 100

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The extra rules run on this GDS in a run of their own.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# The released top is the ECO's, so its views are the committed ones.
[[rebuilt]]
committed = "views/pna_core/pna_core.lef"
built     = "build/pna_core_eco1/views/pna_core.lef"

[[rebuilt]]
committed = "views/pna_core/pna_core_slow.lib"
built     = "build/pna_core_eco1/views/pna_core_slow.lib"

[[rebuilt]]
committed = "views/pna_core/pna_core_typ.lib"
built     = "build/pna_core_eco1/views/pna_core_typ.lib"

[[rebuilt]]
committed = "views/pna_core/pna_core_fast.lib"
built     = "build/pna_core_eco1/views/pna_core_fast.lib"
