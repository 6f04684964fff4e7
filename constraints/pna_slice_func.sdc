# ----------------------------------------------------------------------------
# pna_slice_func.sdc : slice constraints, functional mode
# ----------------------------------------------------------------------------

set clock_period 8.51
set scan_state   0

source constraints/pna_slice_common.sdc
