# ----------------------------------------------------------------------------
# final.tcl : pna_core final database, extraction and reports
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
source flow/spare_cells.tcl
set ::clock_tree_built 1
load_top_stage 14_fill $signoff_sdc {slow fast}

# The router narrows the trunk to the default width where it leaves the clk
# pin, up to a short way past the pin's end. The pin is drawn over that
# stretch, so the port's metal has the trunk's width from the die edge on.
set block      [ord::get_db_block]
set clock_pin  [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box    [lindex [$clock_pin getBoxes] 0]
set pin_layer  [$pin_box getTechLayer]
lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] px0 py0 px1 py1
set reach_x $px1
set shape   [odb::dbShape]
set walker  [odb::dbWireShapeItr]
$walker begin [[$block findNet clk] getWire]
while {[$walker next $shape]} {
  if {[$shape isVia] || [$shape getTechLayer] ne $pin_layer} continue
  if {[$shape xMin] > $px1 || [$shape yMin] < $py0 || [$shape yMax] > $py1} continue
  set reach_x [expr {max($reach_x, [$shape xMax])}]
}
if {$reach_x > $px1} {
  odb::dbBox_destroy $pin_box
  odb::dbBox_create $clock_pin $pin_layer $px0 $py0 $reach_x $py1
  puts [format "clk pin drawn to %.3f um over the router's taper" [microns $reach_x]]
}

# The router leaves the trunk at the default width where it enters a pin
# (a taper), and now and then elsewhere too: patches at a via in the middle
# of a branch, or a taper longer than the pin access reach of 1.5 um, where
# it chooses a low access point on a buffer's output pin. Every such narrow
# shape but a short stub into a pin is drawn over at the trunk's width, as
# special wiring of its net.
set access_reach [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
set trunk_rule   [$block findNonDefaultRule clock_trunk]

proc near_pin {x0 y0 x1 y1 pins reach} {
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$x1 >= $px0 - $reach && $x0 <= $px1 + $reach && $y1 >= $py0 - $reach && $y0 <= $py1 + $reach} {
      return 1
    }
  }
  return 0
}

proc inside_any {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} { return 1 }
  }
  return 0
}

foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $trunk_rule || [$net getWire] eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry - rect
      lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set port_boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend port_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set patches {}
  set walker [odb::dbWireShapeItr]
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} continue
    set layer_rule [$trunk_rule getLayerRule [$shape getTechLayer]]
    if {$layer_rule eq "NULL"} continue
    set width [$layer_rule getWidth]
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
    if {min($x1 - $x0, $y1 - $y0) >= $width} continue
    if {[inside_any $x0 $y0 $x1 $y1 $port_boxes]} continue
    if {max($x1 - $x0, $y1 - $y0) <= $access_reach && [near_pin $x0 $y0 $x1 $y1 $pins $access_reach]} continue
    if {$x1 - $x0 < $y1 - $y0} {
      set grow [expr {($width - ($x1 - $x0)) / 2}]
      lappend patches [list [$shape getTechLayer] [expr {$x0 - $grow}] $y0 [expr {$x0 - $grow + $width}] $y1]
    } else {
      set grow [expr {($width - ($y1 - $y0)) / 2}]
      lappend patches [list [$shape getTechLayer] $x0 [expr {$y0 - $grow}] $x1 [expr {$y0 - $grow + $width}]]
    }
  }
  if {$patches eq {}} continue
  set swire [odb::dbSWire_create $net ROUTED]
  foreach patch $patches {
    lassign $patch layer x0 y0 x1 y1
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    puts [format "trunk shape of %s drawn at the trunk's width on %s from (%.3f, %.3f) to (%.3f, %.3f)" \
      [$net getName] [$layer getName] [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  }
}

# The clock keep-out served routing only.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

estimate_parasitics -placement
save_stage final

# -- Hand-off netlist and constraints ------------------------------------------

set views $stage_dir/views
file mkdir $views
write_verilog -remove_cells [concat $fill_cells $decap_cells] $views/$design.v
write_spare_map $views/${design}_spares.csv
write_sdc $views/$design.sdc

# -- Extraction ----------------------------------------------------------------

# Extraction comes after the database is written, since it drops the
# router's patches from the design in memory.
extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
write_spef $views/$design.spef
read_spef $views/$design.spef

# -- Reports -------------------------------------------------------------------

set report $stage_dir/reports/final_timing.txt
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -scenes slow -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report

set summary [open $stage_dir/reports/final_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup %7.3f ns  TNS %8.3f ns  hold %7.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner]]
}
close $summary
puts [exec cat $stage_dir/reports/final_summary.txt]
report_design_area
