# ----------------------------------------------------------------------------
# repair_timing.tcl : pna_core setup and hold repair behind the tree
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
set ::clock_tree_built 1
load_top_stage 9_clock_tree "" {slow fast}

estimate_parasitics -placement

# -- Electrical ----------------------------------------------------------------

repair_design

# -- Setup ---------------------------------------------------------------------

repair_timing -setup

# -- Hold ----------------------------------------------------------------------

# The SRAMs ask for up to 0.9 ns of hold on their inputs at the slow corner,
# and routing moves short paths by tens of picoseconds, so hold keeps a
# margin that routing does not use up.
repair_timing -hold -hold_margin $hold_margin

# -- Legal placement -----------------------------------------------------------

detailed_placement
set report $stage_dir/reports/check_placement.txt
check_placement -verbose > $report
if {[file size $report] > 0} {
  fail "placement is not legal, see $report"
}

foreach corner {slow fast} {
  puts [format "%s: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_tns
report_design_area

save_stage 10_repair_timing
