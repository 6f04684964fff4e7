# ----------------------------------------------------------------------------
# route_detail.tcl : detailed route of every signal and clock net
# ----------------------------------------------------------------------------

source flow/common.tcl
set ::clock_tree_built 1
load_stage 11_route_global "" {slow fast}

lassign [split $signal_layers -] bottom_layer top_layer
set report $stage_dir/reports/route_drc.rpt

# -- Decoupling cells ----------------------------------------------------------

# The kit's decap cells fill every gap that takes one before the wires are
# drawn, so that the router keeps clear of their Metal1. Placed after
# routing, they break Metal1 spacing (M1.b) beside some wires. The filler
# placement must close every gap, so the narrowest fillers close those
# under four sites here and are taken out again for the fill stage.
set narrow_fill {sg13g2_fill_2 sg13g2_fill_1}
filler_placement -prefix DECAP_ [concat $decap_cells $narrow_fill]
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $narrow_fill} { odb::dbInst_destroy $inst }
  if {$master in $decap_cells} { incr decaps }
}
global_connect
puts "decap cells: $decaps"

# -- Route ---------------------------------------------------------------------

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

# Extraction waits for the final stage, since it drops the router's patches
# from the database that it reads.
estimate_parasitics -global_routing

save_stage 12_route_detail
