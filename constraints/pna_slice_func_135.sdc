# ----------------------------------------------------------------------------
# pna_slice_func_135.sdc : slice constraints, functional mode, 135 MHz grade
# ----------------------------------------------------------------------------

set clock_period 7.407
set scan_state   0

source constraints/pna_slice_common.sdc
