# ----------------------------------------------------------------------------
# place_global.tcl : clock trunk, global placement and scan chains
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
load_top_stage 5_grid

set db    [ord::get_db]
set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [core_centre] centre_x centre_y
lassign [spine_box] spine_x0 - spine_x1

# -- Fixed cells ---------------------------------------------------------------

# Snaps a cell onto the nearest free row site at or below the point.
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set best {}
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] rx0 ry0 rx1 ry1
    set width [microns [[$inst getMaster] getWidth]]
    if {$x < $rx0 || $x + $width > $rx1} continue
    set distance [expr {abs($ry0 - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $row $distance] }
  }
  if {$best eq ""} { fail "no row for [$inst getName] at $x $y" }
  set row  [lindex $best 0]
  set site [microns [[$row getSite] getWidth]]
  lassign [box_microns [$row getBBox]] rx0 ry0
  set x [expr {$rx0 + round(($x - $rx0) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation [dbu $x] [dbu $ry0]
  $inst setPlacementStatus FIRM
}

# Of the rows next to y, takes the one that brings the given pin of the cell
# nearest to y, so that the trunk reaches the pin without a long taper.
proc place_near_pin {inst pin_name x y} {
  set height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  set best {}
  foreach shift [list [expr {-$height}] 0 $height] {
    $inst setPlacementStatus PLACED
    place_fixed $inst $x [expr {$y + $shift}]
    lassign [box_microns [[$inst findITerm $pin_name] getBBox]] - py0 - py1
    set distance [expr {$y < $py0 ? $py0 - $y : ($y > $py1 ? $y - $py1 : 0.0)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list [expr {$y + $shift}] $distance] }
  }
  $inst setPlacementStatus PLACED
  place_fixed $inst $x [lindex $best 0]
}

proc add_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  place_fixed $inst $x $y
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc pin_centre {iterm} {
  lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# -- Clock trunk ---------------------------------------------------------------

# clk enters at the west pin, runs through the west channel to a root buffer
# at the die centre, and from there to a branch buffer beside each slice's
# clock pin and to the root of the top's own tree. The slices are mirrored
# about the centre, so the four branches are equal.
set clock_term [$block findBTerm clk]
set clock_net  [$clock_term getNet]
set slice_pins {}
set top_sinks  {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] eq [$db findMaster $slice_master]} {
    lappend slice_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $slice_pins] != 4} { fail "clk reaches [llength $slice_pins] slice clock pins" }
foreach iterm [concat $slice_pins $top_sinks] { $iterm disconnect }

set pin_box   [[lindex [$clock_term getBPins] 0] getBBox]
set pin_y     [expr {([microns [$pin_box yMin]] + [microns [$pin_box yMax]]) / 2.0}]
set trunk     [list $clock_net]
set driven    $clock_net
set span      [expr {($centre_x - $core_x0) / ($trunk_stages + 1)}]
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set buffer [add_buffer clock_trunk_$stage $trunk_buffer [expr {$core_x0 + ($stage - 1) * $span + 2.0}] $pin_y]
  [$buffer findITerm A] connect $driven
  set driven [add_net clk_trunk_$stage]
  [$buffer findITerm X] connect $driven
  lappend trunk $driven
}

# -- Keep-out beside the clock pin ---------------------------------------------

# Two Metal5 bands close the clk pin's track, from the die edge to just short
# of the first trunk buffer, to every other net. No other wire can then run
# beside the pin or the trunk's first segment, where the router keeps only
# the layer's own spacing to a pin.
set keepout_layer [[ord::get_db_tech] findLayer $trunk_layer]
lassign [box_microns $pin_box] - pin_y0 - pin_y1
lassign [box_microns [[$block findInst clock_trunk_1] getBBox]] first_x0
set keepout_end [expr {$first_x0 - 3.0}]
foreach {low high} [list [expr {$pin_y1 + $trunk_keepout_gap}] [expr {$pin_y1 + $trunk_keepout_gap + $trunk_keepout}] \
                         [expr {$pin_y0 - $trunk_keepout_gap - $trunk_keepout}] [expr {$pin_y0 - $trunk_keepout_gap}]] {
  odb::dbObstruction_create $block $keepout_layer 0 [dbu $low] [dbu $keepout_end] [dbu $high]
}
puts [format "clock keep-out: %s bands from 0 to %.2f um beside the pin at %.2f to %.2f" \
  $trunk_layer $keepout_end $pin_y0 $pin_y1]

set root [add_buffer clock_root $trunk_buffer $centre_x $centre_y]
[$root findITerm A] connect $driven
set root_net [add_net clk_root]
[$root findITerm X] connect $root_net
lappend trunk $root_net

set index 0
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $slice_pins] {
  lassign [pin_centre $iterm] x y
  set inward [expr {$x < $centre_x ? 20.0 : -40.0}]
  set branch [add_buffer clock_branch_$index $trunk_buffer [expr {$x + $inward}] $y]
  place_near_pin $branch X [expr {$x + $inward}] $y
  [$branch findITerm A] connect $root_net
  set branch_net [add_net clk_branch_$index]
  [$branch findITerm X] connect $branch_net
  $iterm connect $branch_net
  lappend trunk $branch_net
  puts [format "branch %d to %s/clk at %.2f %.2f" $index [[$iterm getInst] getName] $x $y]
  incr index
}

set top_root [add_buffer clock_top $trunk_buffer [expr {$centre_x + [microns [[$root getMaster] getWidth]] + 2.0}] $centre_y]
[$top_root findITerm A] connect $root_net
set top_net [add_net clk_top]
[$top_root findITerm X] connect $top_net
foreach iterm $top_sinks { $iterm connect $top_net }

create_ndr -name clock_trunk -width *$trunk_factor -spacing *$trunk_factor
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Repair must neither resize nor rebuffer the trunk.
foreach net $trunk {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "clock_*" [$inst getName]]} { $inst setDoNotTouch 1 }
  }
}
puts "clock trunk: [llength $trunk] nets at twice width and spacing, [llength $top_sinks] top sinks"

# -- Middle of the spine -------------------------------------------------------

# The SRAMs fill a third of the spine's middle third, so a partial blockage
# holds the cells there to what keeps that third under middle_target. The
# rest of the top's logic spreads north and south towards the slice ports.
set third [expr {($core_y1 - $core_y0) / 3.0}]
set middle [list $spine_x0 [expr {$core_y0 + $third}] $spine_x1 [expr {$core_y0 + 2 * $third}]]
lassign $middle mx0 my0 mx1 my1
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $slice_master} continue
  lassign [box_microns [$inst getBBox]] bx0 by0 bx1 by1
  set width  [expr {min($bx1, $mx1) - max($bx0, $mx0)}]
  set height [expr {min($by1, $my1) - max($by0, $my0)}]
  if {$width > 0 && $height > 0} { set macro_area [expr {$macro_area + $width * $height}] }
}
set area [expr {($mx1 - $mx0) * ($my1 - $my0)}]
set cell_share [expr {($middle_target * $area - $macro_area) / ($area - $macro_area)}]
if {$cell_share <= 0.05} { fail "the SRAMs alone fill the middle of the spine" }
set blockages [list [create_blockage -region $middle -max_density [expr {round(100 * $cell_share)}]]]
puts [format "middle of the spine: SRAMs %.0f%%, cells held to %.0f%% of the rest" \
  [expr {100 * $macro_area / $area}] [expr {100 * $cell_share}]]

# -- Channels ------------------------------------------------------------------

# Every wire between the pins and the spine runs through the two channels,
# whose ten rows leave no room for logic as well. The port registers and
# the APB side are held to the channel mouths.
foreach box [dict values [channel_boxes]] {
  lappend blockages [create_blockage -region $box -max_density [expr {round(100 * $channel_target)}]]
}

# -- First placement -----------------------------------------------------------

global_placement -skip_io -density $place_density

# -- Scan chains ---------------------------------------------------------------

source flow/pna_core/scan_chains.tcl

# -- Timing-driven placement ---------------------------------------------------

global_placement -skip_io -density $place_density -timing_driven -incremental

# The blockages serve global placement only. Legalization would read them
# as rules for the fixed trunk buffers at the centre and in the channel.
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# -- Constraint coverage -------------------------------------------------------

estimate_parasitics -placement
set report $stage_dir/reports/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
if {[file size $report] > 0} {
  fail "constraints leave endpoints or registers untimed, see $report"
}
report_wns
report_tns

save_stage 6_place_global
