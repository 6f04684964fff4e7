# ----------------------------------------------------------------------------
# pna_core_func.sdc : top constraints, functional mode
# ----------------------------------------------------------------------------

set clk_period  8.51
set pclk_period 20.0
set scan_state  0

source constraints/pna_core_common.sdc
