# ----------------------------------------------------------------------------
# place_global.tcl : global placement and scan stitching
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/scan_stitch.tcl
load_stage 5_grid

# -- First placement -----------------------------------------------------------

global_placement -density $place_density

# -- Scan chains ---------------------------------------------------------------

stitch_scan_chains $scan_chains $scan_band

# -- Timing-driven placement ---------------------------------------------------

global_placement -density $place_density -timing_driven -incremental

# -- Constraint coverage -------------------------------------------------------

estimate_parasitics -placement
set report $stage_dir/reports/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
if {[file size $report] > 0} {
  fail "constraints leave endpoints or registers untimed, see $report"
}
report_wns
report_tns

save_stage 6_place_global
