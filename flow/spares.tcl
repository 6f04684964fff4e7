# ----------------------------------------------------------------------------
# spares.tcl : spare cell islands after global placement
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/spare_cells.tcl
load_stage 6_place_global

set clock_port [[ord::get_db_block] findBTerm clk]
if {$clock_port eq "NULL"} { fail "no clk port" }
place_spare_islands $spare_reach $spare_pitch $spare_margin $spare_step [$clock_port getNet]

save_stage 6_spares
