# ----------------------------------------------------------------------------
# power_grid.tcl : pna_core ring, taps, straps and macro grids
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
load_top_stage 4_scan

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Sizing. The whole core is about 76,000 cells at 117.5 MHz. A placed slice
# stand-in of 15,800 cells and its three SRAMs drew 26 mW at typical with 20%
# activity before its clock tree, so the core is estimated at 150 mW, or
# 125 mA a rail at 1.2 V. The grid is sized for the slice budget of 60 mW
# per slice and 60 mW for the top's own logic: 300 mW, 250 mA a rail, and
# 312 mA at 1.25 times for electromigration.
#
#   taps      six a rail, the worst taken to carry a third of 312 mA, 104 mA:
#             20 um of TopMetal2 carries 192 mA at 9.6 mA/um
#   ring      each side carries at most half an edge's current, 78 mA:
#             20 um carries 192 mA
#   spine     TopMetal1 straps, 12 um on a 70 um pitch: 14 a rail carry
#             each half's 156 mA at 0.9 mA/um
#   cross     TopMetal2 straps, 12 um on an 80 um pitch: a slice takes 62 mA
#             at most over 17 straps a rail, 0.3 mA/um
#   stacks    four cuts a level join each rail to a spine strap: 0.96 mA at
#             0.24 mA a cut, where a 0.44 um Metal1 rail brings at most
#             2 x 0.26 mA from its two sides
#   IR        each half draws 125 mA over 1,357 um from its edge. The spine
#             straps (168 um of TopMetal1 a rail) and the ring's sides (40 um
#             of TopMetal2, 58 um as TopMetal1) drop 125 mA x 0.021 x 1,357 /
#             (2 x 226 um) = 7.9 mV, 0.66% of 1.2 V, and the cross straps 0.6
#             mV more to a slice pin: within the top's 1.0% at full budget.

# -- Supply nets ---------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -- Ring, rails and spine straps ----------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_ring -grid core -layers TopMetal2 -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# The spine straps give way over the slices to the slices' own TopMetal1
# pins, which leaves short pieces in both channels to feed the channel rows.
# The pairs stand half a pitch off the centre line. The clock root and the
# trees' first nets run there, and the vias under a strap leave few tracks.
# It also keeps every SRAM edge of the centred stack between two pairs,
# where the SRAM grid's Metal5 straps would otherwise run on past the SRAM
# into the rails' vias.
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [core_centre] centre_x centre_y
set pair   [expr {2 * $spine_strap + $tm2_spacing}]
set offset [expr {fmod($centre_x + $spine_pitch / 2.0 - $core_x0 - $pair / 2.0, $spine_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $spine_strap -pitch $spine_pitch \
  -offset $offset -spacing $tm2_spacing -extend_to_core_ring

# A stack as wide as the strap closes every Metal2 and Metal4 track under it,
# and the global route overflowed where pins sat under a strap.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_cuts
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# -- SRAM grids ----------------------------------------------------------------

# VDD! and VSS! are reached in the band along the pin edge (47 um on the
# two-port SRAM, 39 um on the single-port one), VDDARRAY! beyond 53.4 um.
# The straps are centred 10, 27 and 70 um from the pin edge.
proc sram_grid {name instances pins_south height} {
  global macro_strap band_strap array_strap

  set offsets [dict create VSS 10.0 VDD 27.0 ARRAY 70.0]
  if {!$pins_south} {
    dict for {key value} $offsets { dict set offsets $key [expr {$height - $value}] }
  }

  define_pdn_grid -name $name -macro -instances $instances -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
  foreach {net key width} [list VSS VSS $band_strap VDD VDD $band_strap VDD ARRAY $array_strap] {
    add_pdn_stripe -grid $name -layer $macro_strap -nets $net -width $width \
      -offset [expr {[dict get $offsets $key] - $width / 2.0}] -pitch [expr {2 * $height}]
  }
  add_pdn_connect -grid $name -layers [list Metal4 $macro_strap]
  add_pdn_connect -grid $name -layers [list $macro_strap TopMetal1]
}

foreach master $macro_masters {
  foreach orientation {R0 MX} {
    set names {}
    foreach inst [instances_of $master] {
      if {[$inst getOrient] eq $orientation} { lappend names [$inst getName] }
    }
    if {![llength $names]} continue
    set height [microns [[[$block findInst [lindex $names 0]] getMaster] getHeight]]
    sram_grid "${master}_$orientation" $names [expr {$orientation eq "R0"}] $height
  }
}

pdngen

# -- Drawing helpers -----------------------------------------------------------

# The cross straps, their joints and the taps are drawn here, because the
# grid generator trims any TopMetal2 strap that a slice cuts off the ring.
proc supply_rect {net layer x0 y0 x1 y1} {
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer $layer] \
    [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

# An array of TopVia2 cuts filling the overlap of a TopMetal1 and a
# TopMetal2 shape, with 0.5 um of enclosure on both.
proc top_via {net x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set columns [expr {int(floor(($x1 - $x0 - 1.9) / 1.96)) + 1}]
  set rows    [expr {int(floor(($y1 - $y0 - 1.9) / 1.96)) + 1}]
  if {$columns < 1 || $rows < 1} return
  set name "pna_top_via_${rows}x$columns"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via    [odb::dbVia_create $block $name]
    set params [$via getViaParams]
    $params setCutLayer    [$tech findLayer TopVia2]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setTopLayer    [$tech findLayer TopMetal2]
    $params setXCutSize 900
    $params setYCutSize 900
    $params setXCutSpacing 1060
    $params setYCutSpacing 1060
    foreach side {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
      $params $side 500
    }
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaGenerateRule [$tech findViaGenerateRule viaTop2Array]
    $via setViaParams $params
  }
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $via [dbu [expr {($x0 + $x1) / 2.0}]] [dbu [expr {($y0 + $y1) / 2.0}]] STRIPE
}

proc overlap {first second} {
  lassign $first  ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x1 <= $x0 || $y1 <= $y0} { return {} }
  list $x0 $y0 $x1 $y1
}

# Shapes of a net on one layer: its special wires and, for TopMetal1, the
# slices' supply pins placed by orientation.
proc net_shapes {net layer} {
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend shapes [box_microns $box]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_microns [$inst getBBox]] bx0 by0 bx1 by1
    set orient [$inst getOrient]
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach geometry [$pin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne $layer} continue
        lassign [box_microns $geometry] x0 y0 x1 y1
        switch $orient {
          R0   { lappend shapes [list [expr {$bx0 + $x0}] [expr {$by0 + $y0}] [expr {$bx0 + $x1}] [expr {$by0 + $y1}]] }
          MX   { lappend shapes [list [expr {$bx0 + $x0}] [expr {$by1 - $y1}] [expr {$bx0 + $x1}] [expr {$by1 - $y0}]] }
          MY   { lappend shapes [list [expr {$bx1 - $x1}] [expr {$by0 + $y0}] [expr {$bx1 - $x0}] [expr {$by0 + $y1}]] }
          R180 { lappend shapes [list [expr {$bx1 - $x1}] [expr {$by1 - $y1}] [expr {$bx1 - $x0}] [expr {$by1 - $y0}]] }
          default { fail "[$inst getName] has orientation $orient" }
        }
      }
    }
  }
  return $shapes
}

# Every TopMetal1 shape drawn here must stay clear of the other rail's.
proc clear_of {shapes rect margin} {
  lassign $rect x0 y0 x1 y1
  set grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  foreach shape $shapes {
    if {[llength [overlap $shape $grown]]} { return 0 }
  }
  return 1
}

# -- Ring order ----------------------------------------------------------------

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach net [list $vdd $vss] {
  set ring_west([$net getName]) {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
      lassign [box_microns $box] x0 y0 x1 y1
      if {$y1 - $y0 > $x1 - $x0} { lappend ring_west([$net getName]) $x0 }
    }
  }
}
if {[tcl::mathfunc::min {*}$ring_west(VDD)] > [tcl::mathfunc::min {*}$ring_west(VSS)]} {
  set inner $vdd
  set outer $vss
} else {
  set inner $vss
  set outer $vdd
}
set inner_offset $ring_offset
set outer_offset [expr {$ring_offset + $ring_width + $ring_spacing}]
puts "ring: [$inner getName] inside, [$outer getName] outside"

# -- Cross straps --------------------------------------------------------------

# Pairs of TopMetal2 straps run east to west over the whole core, one pair
# in the middle of the channels. The inner rail's straps end on the ring's
# sides. The outer rail's stop short of the inner ring, and a TopMetal1
# jumper under it reaches the outer ring.
set tm1_inner [net_shapes $inner TopMetal1]
set straps_inner {}
set straps_outer {}

set first [expr {int(ceil(($core_y0 + $cross_strap + $tm2_spacing / 2.0 - $centre_y) / $cross_pitch))}]
set last  [expr {int(floor(($core_y1 - $cross_strap - $tm2_spacing / 2.0 - $centre_y) / $cross_pitch))}]
for {set k $first} {$k <= $last} {incr k} {
  set middle [expr {$centre_y + $k * $cross_pitch}]
  set low    [list [expr {$middle - $tm2_spacing / 2.0 - $cross_strap}] [expr {$middle - $tm2_spacing / 2.0}]]
  set high   [list [expr {$middle + $tm2_spacing / 2.0}] [expr {$middle + $tm2_spacing / 2.0 + $cross_strap}]]

  lassign $low y0 y1
  set ring_x0 [expr {$core_x0 - $inner_offset - $ring_width}]
  set ring_x1 [expr {$core_x1 + $inner_offset + $ring_width}]
  supply_rect $inner TopMetal2 $ring_x0 $y0 $ring_x1 $y1
  lappend straps_inner [list $ring_x0 $y0 $ring_x1 $y1]

  lassign $high y0 y1
  set strap_x0 [expr {$core_x0 - $inner_offset + $end_gap}]
  set strap_x1 [expr {$core_x1 + $inner_offset - $end_gap}]
  supply_rect $outer TopMetal2 $strap_x0 $y0 $strap_x1 $y1
  lappend straps_outer [list $strap_x0 $y0 $strap_x1 $y1]

  # A jumper stops 2 um short of the core, because each slice's abstract
  # closes TopMetal1 over the whole slice, and shorter where the inner rail's
  # own TopMetal1 comes closer.
  set outer_x0 [expr {$core_x0 - $outer_offset - $ring_width}]
  set outer_x1 [expr {$core_x1 + $outer_offset + $ring_width}]
  set reach_x0 [expr {min($strap_x0 + $cross_strap, $core_x0 - 2.0)}]
  set reach_x1 [expr {max($strap_x1 - $cross_strap, $core_x1 + 2.0)}]
  foreach shape $tm1_inner {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sy1 <= $y0 - 2.0 || $sy0 >= $y1 + 2.0} continue
    if {$sx0 < $reach_x0 + 2.0 && $sx1 > $strap_x0} { set reach_x0 [expr {min($reach_x0, $sx0 - 2.0)}] }
    if {$sx1 > $reach_x1 - 2.0 && $sx0 < $strap_x1} { set reach_x1 [expr {max($reach_x1, $sx1 + 2.0)}] }
  }
  if {$reach_x0 - $strap_x0 < 3.86 || $strap_x1 - $reach_x1 < 3.86} {
    fail "no room for a [$outer getName] jumper at y $y0"
  }
  foreach jumper [list [list $outer_x0 $y0 $reach_x0 $y1] [list $reach_x1 $y0 $outer_x1 $y1]] {
    supply_rect $outer TopMetal1 {*}$jumper
  }
  top_via $outer $outer_x0 $y0 [expr {$outer_x0 + $ring_width}] $y1
  top_via $outer $strap_x0 $y0 $reach_x0 $y1
  top_via $outer [expr {$outer_x1 - $ring_width}] $y0 $outer_x1 $y1
  top_via $outer $reach_x1 $y0 $strap_x1 $y1
}

# -- Joints with TopMetal1 -----------------------------------------------------

set joints 0
foreach net [list $inner $outer] straps [list $straps_inner $straps_outer] {
  foreach strap $straps {
    foreach shape [net_shapes $net TopMetal1] {
      set common [overlap $strap $shape]
      if {![llength $common]} continue
      # jumpers already have their own vias
      if {[lindex $common 0] < $core_x0 || [lindex $common 2] > $core_x1} continue
      top_via $net {*}$common
      incr joints
    }
  }
}
puts "cross straps: [llength $straps_inner] pairs, $joints joints to TopMetal1"

# -- Taps ----------------------------------------------------------------------

# Three taps a rail on each of the north and south edges, at a quarter, half
# and three quarters of the die width. An outer-rail tap is a TopMetal2 stub
# onto the outer ring. An inner-rail tap stops short of the outer ring and
# a TopMetal1 bridge under that ring carries it to the inner ring, so each
# bridge is moved along the edge until it clears every TopMetal1 strap. Its
# own rail's straps count too, since their vias onto the inner ring would
# overlap the bridge's.
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set tm1_straps [concat [net_shapes $outer TopMetal1] [net_shapes $inner TopMetal1]]
set sources {}
foreach net [list $inner $outer] {
  set term [$block findBTerm [$net getName]]
  if {$term eq "NULL"} { set term [odb::dbBTerm_create $net [$net getName]] }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  $term setSpecial
  set bterm([$net getName]) $term
}

proc tap_pin {net x0 y0 x1 y1} {
  global bterm
  set pin [odb::dbBPin_create $bterm([$net getName])]
  odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer TopMetal2] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $pin setPlacementStatus FIRM
}

foreach edge {north south} {
  if {$edge eq "north"} {
    set edge_y    $die_y1
    set direction 1
    set core_edge $core_y1
  } else {
    set edge_y    $die_y0
    set direction -1
    set core_edge $core_y0
  }
  set inner_near [expr {$core_edge + $direction * $inner_offset}]
  set outer_far  [expr {$core_edge + $direction * ($outer_offset + $ring_width)}]
  set stub_end   [expr {$outer_far + $direction * $tm2_spacing}]

  foreach fraction {0.25 0.5 0.75} {
    set x [expr {$die_x0 + $fraction * ($die_x1 - $die_x0)}]
    for {set step 0} {$step < 200} {incr step} {
      set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
      set bridge_x0 [expr {$x + $shift - $tap_width}]
      set bridge    [list $bridge_x0 [expr {min($inner_near, $edge_y)}] [expr {$bridge_x0 + $tap_width}] [expr {max($inner_near, $edge_y)}]]
      if {[clear_of $tm1_straps $bridge 2.0]} break
    }
    if {$step == 200} { fail "no room for a [$inner getName] tap bridge near x $x on the $edge edge" }
    set bridge_x1 [expr {$bridge_x0 + $tap_width}]

    set stub [list $bridge_x0 [expr {min($stub_end, $edge_y)}] $bridge_x1 [expr {max($stub_end, $edge_y)}]]
    supply_rect $inner TopMetal2 {*}$stub
    tap_pin $inner {*}$stub
    set ring_near [expr {$inner_near + $direction * $ring_width}]
    supply_rect $inner TopMetal1 $bridge_x0 [expr {min($inner_near, $edge_y)}] $bridge_x1 [expr {max($inner_near, $edge_y) - 0.5}]
    top_via $inner {*}[overlap $stub [list $bridge_x0 -1e9 $bridge_x1 [expr {max($inner_near, $edge_y) - 0.5}]]]
    top_via $inner $bridge_x0 [expr {min($inner_near, $ring_near)}] $bridge_x1 [expr {max($inner_near, $ring_near)}]

    set outer_x0 [expr {$bridge_x1 + $tap_spacing}]
    set outer_stub [list $outer_x0 [expr {min($outer_far, $edge_y)}] [expr {$outer_x0 + $tap_width}] [expr {max($outer_far, $edge_y)}]]
    supply_rect $outer TopMetal2 {*}$outer_stub
    tap_pin $outer {*}$outer_stub

    foreach net [list $inner $outer] rect [list $stub $outer_stub] {
      lassign $rect x0 y0 x1 y1
      lappend sources [list [$net getName] [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
  }
}

# Feed points for the sign-off IR analysis, one a tap.
set report [open $stage_dir/reports/power_sources.txt w]
foreach name {VDD VSS} {
  set points {}
  foreach source $sources {
    lassign $source net x y
    if {$net eq $name} { lappend points [format {["TopMetal2", %.2f, %.2f]} $x $y] }
  }
  puts $report "sources.$name = \[[join $points {, }]\]"
}
close $report

# -- Supply checks -------------------------------------------------------------

global_connect

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins} { fail "$open_pins supply pins are unconnected" }

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 5_grid
