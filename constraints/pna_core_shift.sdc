# ----------------------------------------------------------------------------
# pna_core_shift.sdc : top constraints, scan shift mode
# ----------------------------------------------------------------------------

set clk_period  40.0
set pclk_period 40.0
set scan_state  1

source constraints/pna_core_common.sdc
