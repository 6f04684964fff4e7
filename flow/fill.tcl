# ----------------------------------------------------------------------------
# fill.tcl : filler cells in the row gaps
# ----------------------------------------------------------------------------

source flow/common.tcl
set ::clock_tree_built 1
load_stage 13_antennas "" {slow fast}

# The decap cells went in before detailed routing, so fillers take only the
# gaps narrower than a decap cell.
filler_placement $fill_cells
global_connect

set report $stage_dir/reports/check_placement.txt
check_placement -verbose > $report
if {[file size $report] > 0} {
  fail "placement is not legal, see $report"
}

# -- Router check with the fillers ---------------------------------------------

set report $stage_dir/reports/fill_drc.rpt
drt::check_drc -output_file $report
set violations [regexp -all -line {^\s*violation type} [exec cat $report]]
puts "router violations with fillers: $violations"
if {$violations} { fail "fillers leave $violations violations, see $report" }

estimate_parasitics -global_routing

save_stage 14_fill
