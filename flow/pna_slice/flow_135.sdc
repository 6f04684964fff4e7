# ----------------------------------------------------------------------------
# flow_135.sdc : slice constraints for the layout, 135 MHz grade, scan free
# ----------------------------------------------------------------------------

set clock_period 7.407
set scan_state   free

source constraints/pna_slice_common.sdc
