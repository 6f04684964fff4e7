# ----------------------------------------------------------------------------
# route_detail.tcl : pna_core detailed route
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
set ::clock_tree_built 1
load_top_stage 11_route_global "" {slow fast}

lassign [split $signal_layers -] bottom_layer top_layer
set report $stage_dir/reports/route_drc.rpt

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $report

set violations 0
if {[file exists $report]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $report]]
}
puts "router violations: $violations"
if {$violations} { fail "detailed route left $violations violations, see $report" }

# The end checks time the design by placement estimates. Extraction waits
# for the final stage, because it drops the router's patches.
estimate_parasitics -placement

save_stage 12_route_detail
