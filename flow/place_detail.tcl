# ----------------------------------------------------------------------------
# place_detail.tcl : legal placement
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage 7_repair

detailed_placement
optimize_mirroring

set report $stage_dir/reports/check_placement.txt
check_placement -verbose > $report
if {[file size $report] > 0} {
  fail "placement is not legal, see $report"
}

save_stage 8_place_detail
