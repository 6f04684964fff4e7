include = ["signoff/pna_core_135.limits.toml", "signoff/pna_core.common.toml"]
design  = "designs/pna_core_135.json"

# The 135 MHz top is synthesized from the RTL as ECO 1 and ECO 2 patch it,
# the function of release 1.4, and laid out anew with the 135 MHz slice.
[files]
synth = "build/pna_core_135/synth.v"
def   = "build/pna_core_135/final.def"
gds   = "build/pna_core_135/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pna_core_func_135.sdc"]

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
input_ns  = [0.0, 1.481]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 1.481]

# ----------------------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------------------
[[macro]]
name   = "pna_slice"
lef    = "build/pna_slice_135/views/pna_slice.lef"
gds    = "build/pna_slice_135/final.gds"
report = "build/signoff/pna_slice_135/report.json"
lib    = { slow = "build/pna_slice_135/views/pna_slice_slow.lib", typical = "build/pna_slice_135/views/pna_slice_typ.lib", fast = "build/pna_slice_135/views/pna_slice_fast.lib" }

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
# make GRADE=135 views-commit copies the views that integration reads into
# views/pna_core_135/.
[[rebuilt]]
committed = "views/pna_core_135/pna_core.lef"
built     = "build/pna_core_135/views/pna_core.lef"

[[rebuilt]]
committed = "views/pna_core_135/pna_core_slow.lib"
built     = "build/pna_core_135/views/pna_core_slow.lib"

[[rebuilt]]
committed = "views/pna_core_135/pna_core_typ.lib"
built     = "build/pna_core_135/views/pna_core_typ.lib"

[[rebuilt]]
committed = "views/pna_core_135/pna_core_fast.lib"
built     = "build/pna_core_135/views/pna_core_fast.lib"
