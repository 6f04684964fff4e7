# ----------------------------------------------------------------------------
# antennas.tcl : pna_core antenna check and repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
set ::clock_tree_built 1
load_top_stage 12_route_detail "" {slow fast}

lassign [split $signal_layers -] bottom_layer top_layer
set report $stage_dir/reports/antennas.rpt

set violations [check_antennas -report_file $report]
puts "antenna violations after routing: $violations"

# -- Repair rounds -------------------------------------------------------------

set round 0
while {$violations && $round < $antenna_rounds} {
  incr round
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $stage_dir/reports/route_drc.rpt
  set violations [check_antennas -report_file $report]
  puts "antenna violations after round $round: $violations"
}
if {$violations} { fail "$violations antenna violations remain, see $report" }

# The end checks time the design by placement estimates. Extraction waits
# for the final stage, because it drops the router's patches.
estimate_parasitics -placement

save_stage 13_antennas
