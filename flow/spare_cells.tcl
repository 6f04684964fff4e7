# ----------------------------------------------------------------------------
# spare_cells.tcl : islands of spare cells for metal-only fixes
# ----------------------------------------------------------------------------

# -- Island content ------------------------------------------------------------

set spare_gates {
  nand2 sg13g2_nand2_1  2
  nor2  sg13g2_nor2_1   2
  inv   sg13g2_inv_1    2
  mux2  sg13g2_mux2_1   1
  xor2  sg13g2_xor2_1   1
  a21oi sg13g2_a21oi_1  1
  o21ai sg13g2_o21ai_1  1
  buf   sg13g2_buf_1    1
}
set spare_flop      sg13g2_sdfrbpq_1
set spare_tie_loads 8
set island_width    28.0

# -- Geometry ------------------------------------------------------------------

proc macro_boxes {margin} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

proc distance {first second} {
  expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1])}
}

# -- Island centres ------------------------------------------------------------

# Points on a grid of the standard-cell area, the core less the macros and
# blocks, stand for any place that a cell can take, repair buffers included.
proc free_points {step} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set boxes [macro_boxes 0]
  set points {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {set y [expr {$y + $step}]} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {set x [expr {$x + $step}]} {
      if {![inside_any $x $y $boxes]} { lappend points [list $x $y] }
    }
  }
  return $points
}

proc any_within {point points limit} {
  foreach candidate $points {
    if {[distance $point $candidate] <= $limit} { return 1 }
  }
  return 0
}

proc nearest_point {point points limit} {
  set nearest ""
  foreach candidate $points {
    set gap [distance $point $candidate]
    if {$gap < $limit} { set limit $gap; set nearest $candidate }
  }
  return $nearest
}

# Centres lie on a hexagonal lattice, which covers a disc of pitch / sqrt(3)
# about each point. A point inside a macro or its margin moves to the nearest
# free point outside the margin, or is dropped when none lies within reach.
# Free points left uncovered then get an island of their own, one at a time.
proc island_centres {reach pitch margin step} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr {$reach * $dbu}]
  set pitch  [expr {$pitch * $dbu}]
  set core   [$block getCoreArea]
  set points [free_points [expr {$step * $dbu}]]
  set kept   [macro_boxes [expr {$margin * $dbu}]]
  set sites  {}
  foreach point $points {
    if {![inside_any {*}$point $kept]} { lappend sites $point }
  }
  set centres {}

  set row_step [expr {$pitch * sqrt(3) / 2}]
  set rows     [expr {int(ceil(([$core yMax] - [$core yMin]) / $row_step)) + 1}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {[$core yMin] + $row * $row_step}]
    for {set x [expr {[$core xMin] + ($row % 2) * $pitch / 2}]} {$x <= [$core xMax] + $pitch / 2} {set x [expr {$x + $pitch}]} {
      set point [list $x $y]
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] ||
          [inside_any $x $y $kept]} {
        set point [nearest_point $point $sites $reach]
      }
      if {$point ne "" && [any_within $point $points $reach]} { lappend centres $point }
    }
  }

  set uncovered $points
  while {[llength $uncovered]} {
    set left {}
    foreach point $uncovered {
      if {![any_within $point $centres $reach]} { lappend left $point }
    }
    if {![llength $left]} break
    set centre [nearest_point [lindex $left 0] $sites $reach]
    if {$centre eq ""} { fail "no island site within reach of [lindex $left 0]" }
    lappend centres $centre
    set uncovered [lrange $left 1 end]
  }
  return $centres
}

# -- Islands -------------------------------------------------------------------

proc add_spare {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { fail "no master $master_name" }
  odb::dbInst_create [ord::get_db_block] $master $name
}

# Ties every open input of the island's cells, at most spare_tie_loads to a
# tie cell, high for the flops' resets and low for the rest.
proc tie_island {index cells} {
  global spare_tie_loads
  set pins {0 {} 1 {}}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
      dict lappend pins [expr {[[$iterm getMTerm] getName] eq "RESET_B"}] $iterm
    }
  }
  set ties {}
  foreach level {0 1} {
    set kind   [expr {$level ? "tiehi" : "tielo"}]
    set output [expr {$level ? "L_HI" : "L_LO"}]
    set list   [dict get $pins $level]
    for {set first 0} {$first < [llength $list]} {incr first $spare_tie_loads} {
      set name spare_${index}_${kind}_[llength $ties]
      set tie  [add_spare $name sg13g2_$kind]
      set net  [odb::dbNet_create [ord::get_db_block] ${name}_net]
      [$tie findITerm $output] connect $net
      foreach iterm [lrange $list $first [expr {$first + $spare_tie_loads - 1}]] { $iterm connect $net }
      $net setDoNotTouch 1
      lappend ties $tie
    }
  }
  return $ties
}

# Lays the cells out in rows about the island's centre, on the row and site
# grid, and leaves the rest to the legalizer.
proc lay_island {cells centre} {
  global island_width
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set first [lindex [$block getRows] 0]
  set row_height [[$first getSite] getHeight]
  set site_width [[$first getSite] getWidth]
  set core  [$block getCoreArea]
  set limit [expr {$island_width * $dbu}]
  set orients {}
  foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
  }

  set lines {}
  set line  {}
  set used  0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$used > 0 && $used + $width > $limit} {
      lappend lines $line
      set line {}
      set used 0
    }
    lappend line $inst
    incr used $width
  }
  lappend lines $line

  lassign $centre x y
  set x0 [expr {[$core xMin] + $site_width * round(($x - $limit / 2 - [$core xMin]) / double($site_width))}]
  set y0 [expr {[$core yMin] + $row_height * round(($y - [llength $lines] * $row_height / 2 - [$core yMin]) / double($row_height))}]
  set x0 [expr {int(max([$core xMin], min([$core xMax] - $limit, $x0)))}]
  set y0 [expr {int(max([$core yMin], min([$core yMax] - [llength $lines] * $row_height, $y0)))}]
  foreach line $lines {
    set left $x0
    set orient [expr {[dict exists $orients $y0] ? [dict get $orients $y0] : "R0"}]
    foreach inst $line {
      $inst setOrient $orient
      $inst setLocation $left $y0
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
    incr y0 $row_height
  }
}

# Builds one island of the mix, with extra flops on the named clocks.
proc build_island {index centre clock_net extra_clocks} {
  global spare_gates spare_flop
  set cells {}
  set flop  0
  foreach net [concat [list $clock_net] $extra_clocks] {
    set inst [add_spare spare_${index}_flop_$flop $spare_flop]
    [$inst findITerm CLK] connect $net
    lappend cells $inst
    incr flop
  }
  foreach {kind master count} $spare_gates {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [add_spare spare_${index}_${kind}_$copy $master]
    }
  }
  set ties [tie_island $index $cells]
  foreach inst [concat $cells $ties] {
    if {[[$inst getMaster] getName] ne $spare_flop} { $inst setDoNotTouch 1 }
  }
  lay_island [concat $cells $ties] $centre
  llength [concat $cells $ties]
}

# The first island stands at the centre of the registers of the second
# clock, where it gets extra flops on that clock.
proc place_spare_islands {reach pitch margin step clock_net {second_clock ""} {second_flops 0}} {
  set centres [island_centres $reach $pitch $margin $step]

  set extra {}
  if {$second_clock ne ""} {
    set xs {}
    set ys {}
    foreach iterm [$second_clock getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} { fail "no registers on [$second_clock getName]" }
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set nearest 0
    for {set index 1} {$index < [llength $centres]} {incr index} {
      if {[distance [lindex $centres $index] $centre] < [distance [lindex $centres $nearest] $centre]} {
        set nearest $index
      }
    }
    set centres [lreplace $centres $nearest $nearest]
    set centres [linsert $centres 0 $centre]
    set extra [lrepeat $second_flops $second_clock]
  }

  set cells 0
  set index 0
  foreach centre $centres {
    incr cells [build_island $index $centre $clock_net [expr {$index == 0 ? $extra : {}}]]
    incr index
  }
  puts [format "spare cells: %d islands, %d cells" [llength $centres] $cells]
}

# Spare flops stay free for the tree builder, which refuses a sink that is
# kept from change, and are held once the tree is built.
proc hold_spare_flops {} {
  global spare_flop
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $spare_flop} {
      $inst setDoNotTouch 1
    }
  }
}

# -- Map -----------------------------------------------------------------------

# A change that takes a spare sets its eco_use property, and the map then
# gains a use column. A spare tie whose last loads a change took is marked
# too, since its island lost those ties.
proc spare_use {inst} {
  set property [odb::dbStringProperty_find $inst eco_use]
  if {$property eq "NULL"} { return "" }
  string map {, ; \n " "} [$property getValue]
}

proc spare_tie_idle {inst} {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
  }
  return 1
}

proc write_spare_map {path} {
  global design
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set rows  {}
  set used  0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} continue
    lassign [$inst getLocation] x y
    set use [spare_use $inst]
    if {$use ne ""} { incr used }
    lappend rows [list $island [$inst getName] [[$inst getMaster] getName] \
      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] \
      [expr {$use eq "" && [spare_tie_idle $inst] ? "tie left without a load" : $use}]]
  }
  set file [open $path w]
  puts $file "# [file tail $path] : spare cells of $design, written by flow/spare_cells.tcl"
  puts $file "island,instance,master,x_um,y_um,orient[expr {$used ? ",use" : ""}]"
  foreach row [lsort -integer -index 0 [lsort -index 1 $rows]] {
    if {!$used} { set row [lrange $row 0 end-1] }
    puts $file [join $row ,]
  }
  close $file
  puts "spare map: [llength $rows] cells in $path[expr {$used ? ", $used marked in use" : ""}]"
}
