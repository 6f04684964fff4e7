# ----------------------------------------------------------------------------
# flow.sdc : top constraints for the layout, scan control free
# ----------------------------------------------------------------------------

set clk_period  8.51
set pclk_period 20.0
set scan_state  free

source constraints/pna_core_common.sdc
