# ----------------------------------------------------------------------------
# flow.sdc : slice constraints for the layout, scan control free
# ----------------------------------------------------------------------------

set clock_period 8.51
set scan_state   free

source constraints/pna_slice_common.sdc
