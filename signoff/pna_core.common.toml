patience = 3

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan ports get 20% of the clk period from the tester side, in both modes,
# so the func figure stands with each speed grade's configuration.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 8.0]

# Shift mode keeps the functional budgets of the other ports.
[[timing.port]]
name      = ["smp_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.4]

[[timing.port]]
name      = ["apb_*"]
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name      = ["irq", "status*"]
modes     = ["shift"]
output_ns = [0.0, 4.7]
load_ff   = 20.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The hardened slice is named with each speed grade's configuration.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The flow platform's copy of this view gives A_DOUT's max_capacitance as a
# string. The kit's own view, which the layout flow reads, is named here.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and the chains stitched in the layout flow, which puts a top segment in front of each slice chain"

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
# The layout is built on the PDK's own technology LEF, which holds the
# TopMetal2 wide-line spacing table and the via rules the grid generator names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl_apb.request", "u_ctrl_core.acknowledge"]
reason = "request and acknowledge of the four-phase APB handshake"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.u_sync.stage1", "u_core_reset_sync.u_sync.stage2"]
modes  = ["func"]
reason = "core reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.u_sync.stage1", "u_apb_reset_sync.u_sync.stage2"]
modes  = ["func"]
reason = "APB reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_apb_reset_sync.u_sync.stage2", "u_core_reset_sync.u_sync.stage2"]
modes  = ["func"]
reason = "each domain's reset enters the other domain through a plain synchronizer and clears only its end of the handshake there"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl_apb.request_address", "u_ctrl_apb.request_write", "u_ctrl_apb.request_write_data"]
reason = "held in pclk registers while the request is high, and taken in clk behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl_core.read_data", "u_ctrl_core.read_error"]
reason = "held in clk registers while the acknowledge is high, and selected in pclk behind the acknowledge synchronizer"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word addressed, so the byte address bits are ignored as the interface states"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The six TopMetal2 taps of each rail, three on the north edge and three on
# the south, are the top's only supply pins. Each point is its tap's centre.
[power]
# Power is averaged from the first offset frame on (clk cycle 18,201 of slice
# 0), when every slice transforms and the accumulators are read over APB, so
# the figure is the peak workload's and not diluted by the first fill.
from_ns = 160000
sources.VDD = [["TopMetal2", 746.00, 3018.70], ["TopMetal2", 1502.00, 3018.70], ["TopMetal2", 2258.00, 3018.70], ["TopMetal2", 746.00, 5.30], ["TopMetal2", 1502.00, 5.30], ["TopMetal2", 2258.00, 5.30]]
sources.VSS = [["TopMetal2", 776.00, 3016.20], ["TopMetal2", 1532.00, 3016.20], ["TopMetal2", 2288.00, 3016.20], ["TopMetal2", 776.00, 7.80], ["TopMetal2", 1532.00, 7.80], ["TopMetal2", 2288.00, 7.80]]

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
