# ----------------------------------------------------------------------------
# pna_core_func_135.sdc : top constraints, functional mode, 135 MHz grade
# ----------------------------------------------------------------------------

set clk_period  7.407
set pclk_period 20.0
set scan_state  0

source constraints/pna_core_common.sdc
