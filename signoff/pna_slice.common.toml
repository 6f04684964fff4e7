# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every slice port is registered on both sides. The outside's 4.0 ns holds
# the top register's clock-to-output and the wire from the spine, which do
# not scale with the clock, so both speed grades keep it.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The flow platform's copy of this view gives A_DOUT's max_capacitance as a
# string. The kit's own view, which the layout flow reads, is named here.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The top's own SRAMs, which the slice's bench at the top simulates
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and the chains stitched in the layout flow"

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
# The layout is built on the PDK's own technology LEF, which holds the
# TopMetal2 wide-line spacing table and the via rules the grid generator names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice holds no reset synchronizer to bypass; the port keeps the slice's scan interface equal to the top's"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Power is averaged from the first offset frame on (clk cycle 18,201 of slice
# 0), when the slice transforms and its accumulators are read over APB, so the
# figure is the peak workload's and not diluted by the first fill.
[power]
from_ns = 160000

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The cells are timed by the kit's own Liberty (revision 0.1.4), which the
# layout flow, the flat timing and the views read too. Without these entries
# the sign-off would read the flow platform's older copy (revision 0.1.3).
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
