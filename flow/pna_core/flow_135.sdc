# ----------------------------------------------------------------------------
# flow_135.sdc : top constraints for the layout, 135 MHz grade, scan free
# ----------------------------------------------------------------------------

set clk_period  7.407
set pclk_period 20.0
set scan_state  free

source constraints/pna_core_common.sdc
