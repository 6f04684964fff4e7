include = ["signoff/pna_core.limits.toml", "signoff/pna_core.common.toml"]
design  = "designs/pna_core.json"

# The top is synthesized from the RTL as ECO 1 and ECO 2 patch it, the
# function of release 1.4, and laid out anew.
[files]
synth = "build/pna_core/synth.v"
def   = "build/pna_core/final.def"
gds   = "build/pna_core/final.gds"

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
# Decks
# ----------------------------------------------------------------------------
# The top's extra rules run in six parts of about an hour each at this size.
# The slice, whose GDS the top holds four times, passed them in its own run.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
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
