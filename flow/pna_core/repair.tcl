# ----------------------------------------------------------------------------
# repair.tcl : pna_core port buffers, electrical and setup repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
load_top_stage 6_place_global

estimate_parasitics -placement

# -- Ties and ports ------------------------------------------------------------

# One tie cell per load keeps the SRAMs' tied BIST pins off long shared nets.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

buffer_ports -inputs -outputs

# -- Electrical and setup ------------------------------------------------------

repair_design
repair_timing -setup

report_wns
report_tns
report_design_area

save_stage 7_repair
