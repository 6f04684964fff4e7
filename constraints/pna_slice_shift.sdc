# ----------------------------------------------------------------------------
# pna_slice_shift.sdc : slice constraints, scan shift mode
# ----------------------------------------------------------------------------

set clock_period 40.0
set scan_state   1

source constraints/pna_slice_common.sdc
