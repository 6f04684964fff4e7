# ----------------------------------------------------------------------------
# repair.tcl : pna_core port buffers, electrical and setup repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
source flow/constant_nets.tcl
load_top_stage 6_spares

estimate_parasitics -placement

# -- Ties and ports ------------------------------------------------------------

# Each tie cell drives a few loads close by, and repair leaves its net alone.
regroup_ties $tie_bin $tie_fanout

buffer_ports -inputs -outputs

# buffer_ports passes over inputs under case analysis, as test_mode is in the
# 135 MHz grade's layout constraints. Left so, such a net reaches the reset
# bypass and every slice with its antenna diode, over the fanout limit.
foreach port [all_inputs -no_clocks] {
  set net   [get_nets -of_objects $port]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 1} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name case_input
  }
}

# -- Electrical and setup ------------------------------------------------------

repair_design
repair_timing -setup

report_wns
report_tns
report_design_area

save_stage 7_repair
