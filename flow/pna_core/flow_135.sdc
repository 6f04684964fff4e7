# ----------------------------------------------------------------------------
# flow_135.sdc : top constraints for the layout, 135 MHz grade, scan free
# ----------------------------------------------------------------------------

set clk_period  7.407
set pclk_period 20.0
set scan_state  free

source constraints/pna_core_common.sdc

# -- Test mode held ------------------------------------------------------------

# test_mode only selects the bypass of the two reset synchronizers and holds
# its value in either mode. Left free, its select path from a 1.48 ns input
# budget through the reset tree to the slices misses 7.407 ns, a path that
# neither mode has, so the layout times the functional reset path alone.
set_case_analysis 0 [get_ports test_mode]
