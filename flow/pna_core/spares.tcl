# ----------------------------------------------------------------------------
# spares.tcl : pna_core spare cell islands after global placement
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
source flow/spare_cells.tcl
load_top_stage 6_place_global

# The islands' flops hang on the register tree below the trunk, so that a
# fix never changes the trunk or a tree.
set block      [ord::get_db_block]
set clock_net  [$block findNet $spare_clock]
set apb_clock  [[$block findBTerm pclk] getNet]
if {$clock_net eq "NULL"} { fail "no net $spare_clock" }
place_spare_islands $spare_reach $spare_pitch $spare_margin $spare_step $clock_net $apb_clock $spare_pclk

save_stage 6_spares
