# ----------------------------------------------------------------------------
# route_global.tcl : pna_core slice pin diodes and global route
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
set ::clock_tree_built 1
load_top_stage 10_repair_timing "" {slow fast}

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_cell]

# -- Diodes at the slice pins --------------------------------------------------

# The router's antenna check counts only the gate area that the slice's
# abstract states, and the kit's deck misses a long top wire into a slice
# input. Each slice input gets a diode beside its pin, and each cell that a
# slice output drives gets one beside its input, before any wire is routed.
proc add_diode {net x y} {
  global block diode
  set name "slice_diode_[incr ::diode_count]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set diode_count 0
lassign [core_centre] centre_x centre_y
foreach slice [instances_of $slice_master] {
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[$net isDoNotTouch]} continue
    if {[$iterm isInputSignal]} {
      lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
      set x [expr {$x0 < $centre_x ? $x1 + 2.0 : $x0 - 4.0}]
      add_diode $net $x $y0
    } else {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $slice} continue
        lassign [box_microns [[$load getInst] getBBox]] x0 y0
        add_diode $net $x0 $y0
      }
    }
  }
}
puts "$diode_count diodes at the slice pins"
global_connect
detailed_placement

# -- Capacity ------------------------------------------------------------------

# Metal2 carries most pin access, so its capacity is cut hardest to keep the
# detailed router out of crowded Metal2.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# -- Route ---------------------------------------------------------------------

global_route -verbose -congestion_report_file $stage_dir/reports/congestion.rpt

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "global route %s: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# -- Repair on routed wires ----------------------------------------------------

# The status outputs cross 1.3 mm of spine to the east edge, where the
# router's estimate read 0.33 ns more slack than the sign-off's extraction,
# so setup repair here works to a margin.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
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
