# ----------------------------------------------------------------------------
# route_global.tcl : global route and repair on its wires
# ----------------------------------------------------------------------------

source flow/common.tcl
set ::clock_tree_built 1
load_stage 10_repair_timing "" {slow fast}

# -- Capacity ------------------------------------------------------------------

# Metal2 carries most pin access, so its capacity is cut hardest to keep the
# detailed router out of crowded Metal2. At 0.65 one Metal2 edge overflowed,
# and 0.6 left none.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# -- Route ---------------------------------------------------------------------

# Without -allow_congestion the router stops where the real tracks cannot
# take the overflow. The log's final congestion report gives the overflow
# against the adjusted capacity.
global_route -verbose -congestion_report_file $stage_dir/reports/congestion.rpt

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "global route %s: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# -- Repair on routed wires ----------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "repaired %s: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_tns
report_design_area

save_stage 11_route_global
