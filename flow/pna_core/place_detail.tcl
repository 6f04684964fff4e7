# ----------------------------------------------------------------------------
# place_detail.tcl : pna_core legal placement
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
load_top_stage 7_repair

detailed_placement
optimize_mirroring

set report $stage_dir/reports/check_placement.txt
check_placement -verbose > $report
if {[file size $report] > 0} {
  fail "placement is not legal, see $report"
}

save_stage 8_place_detail
