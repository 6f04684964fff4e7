# ----------------------------------------------------------------------------
# repair.tcl : port buffers, electrical and setup repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/constant_nets.tcl
load_stage 6_spares

estimate_parasitics -placement

# -- Ties and ports ------------------------------------------------------------

# Each tie cell drives a few loads close by, and repair leaves its net alone.
regroup_ties $tie_bin $tie_fanout

buffer_ports -inputs -outputs

# -- Electrical and setup ------------------------------------------------------

repair_design
repair_timing -setup

report_wns
report_tns
report_design_area

save_stage 7_repair
