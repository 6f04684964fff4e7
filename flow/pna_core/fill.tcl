# ----------------------------------------------------------------------------
# fill.tcl : pna_core filler cells
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
set ::clock_tree_built 1
load_top_stage 13_antennas "" {slow fast}

# Plain fillers only, since the kit's decap cells break Metal1 spacing (M1.b)
# beside some neighbours.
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

# The end checks time the design by placement estimates. Extraction waits
# for the final stage, because it drops the router's patches.
estimate_parasitics -placement

save_stage 14_fill
