# ----------------------------------------------------------------------------
# antennas.tcl : antenna check and repair on the routed design
# ----------------------------------------------------------------------------

source flow/common.tcl
set ::clock_tree_built 1
load_stage 12_route_detail "" {slow fast}

lassign [split $signal_layers -] bottom_layer top_layer
set report $stage_dir/reports/antennas.rpt

set violations [check_antennas -report_file $report]
puts "antenna violations after routing: $violations"

# -- Repair rounds -------------------------------------------------------------

# Each round puts diodes on the nets left over and routes them again. The
# router moves neighbouring wires as well, so the check runs over all nets.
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

estimate_parasitics -global_routing

save_stage 13_antennas
