# ----------------------------------------------------------------------------
# eco.tcl : timing repair round on the routed design
# ----------------------------------------------------------------------------

source flow/common.tcl
set ::clock_tree_built 1
load_stage final "" {slow fast}

# The sign-off run's own parasitics, one file a corner, where SIGNOFF_DIR
# names a run on this final design. Otherwise the flow's extraction.
if {[info exists ::env(SIGNOFF_DIR)] && $::env(SIGNOFF_DIR) ne ""} {
  read_spef -corner slow $::env(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
  read_spef -corner fast $::env(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
} else {
  read_spef $stage_dir/views/$design.spef
}

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# -- State before the edits ----------------------------------------------------

remove_fillers

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_state]
set pins_before  [net_pins]

# -- Edits ---------------------------------------------------------------------

global_route -start_incremental

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Cells that kept their master are locked, so that legalizing moves only the
# new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# -- Wires of changed nets -----------------------------------------------------

# A net loses its wire when any of its pins changed, or when a cell on it was
# added, resized or moved. The incremental route then routes it again.
set cells_after [cell_state]
set changed_cells [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set changed_cells $name 1
  }
}

set rerouted 0
dict for {name pins} [net_pins] {
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed_cells [lindex $pin 0]]} { set touched 1 }
  }
  if {!$touched} continue
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "[dict size $changed_cells] cells changed, wires removed from $rerouted nets"

global_route -end_incremental

# -- Routing, antennas and fill ------------------------------------------------

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $stage_dir/reports/eco_drc.rpt

set violations [check_antennas -report_file $stage_dir/reports/eco_antennas.rpt]
if {$violations} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $stage_dir/reports/eco_drc.rpt
}

filler_placement $fill_cells
global_connect

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "eco %s: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

save_stage 15_eco
