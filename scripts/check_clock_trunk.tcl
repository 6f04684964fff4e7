# ----------------------------------------------------------------------------
# check_clock_trunk.tcl : clk trunk width and spacing to each slice
# ----------------------------------------------------------------------------

set layout $::env(LAYOUT)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set slice_lef [expr {[info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : "build/pna_slice/views/pna_slice.lef"}]
set root_port [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]
set slice_count [expr {[info exists ::env(SLICES)] ? $::env(SLICES) : 4}]
set factor 2.0

proc give_up {message} {
  global layout
  puts "read: $layout"
  puts "check_clock_trunk: FAIL, cannot decide: $message"
  exit 1
}

# -- Inputs --------------------------------------------------------------------

foreach file [list $layout $slice_lef] {
  if {![file readable $file]} { give_up "missing $file" }
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob -nocomplain $kit/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef] {
  read_lef $lef
}
read_lef $slice_lef
if {[file extension $layout] eq ".odb"} {
  set command read_db
} else {
  set command read_def
}
if {[catch {$command $layout} message]} { give_up "cannot read $layout" }

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# -- Trunk nets ----------------------------------------------------------------

# The trunk is every net on a path from the clock port to a slice's clock pin
# that passes only through buffers and inverters.
proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

set trunk   [dict create]
set reached [dict create]

proc walk {net depth} {
  global trunk reached
  if {$depth > 32} { return 0 }
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk"} {
      dict set reached [$inst getName] [$net getName]
      set found 1
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          if {[walk [$output getNet] [expr {$depth + 1}]]} { set found 1 }
        }
      }
    }
  }
  if {$found} { dict set trunk [$net getName] $net }
  return $found
}

set port [$block findBTerm $root_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { give_up "no $root_port port" }
walk [$port getNet] 0

# -- Shapes --------------------------------------------------------------------

set bucket [expr {20 * $dbu}]

proc shapes_of {net} {
  set found {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} continue
      lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq "NULL"} continue
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

proc buckets {shape reach} {
  global bucket
  lassign $shape layer x0 y0 x1 y1
  set keys {}
  for {set bx [expr {int(floor(($x0 - $reach) / $bucket))}]} {$bx <= int(floor(($x1 + $reach) / $bucket))} {incr bx} {
    for {set by [expr {int(floor(($y0 - $reach) / $bucket))}]} {$by <= int(floor(($y1 + $reach) / $bucket))} {incr by} {
      lappend keys "$layer,$bx,$by"
    }
  }
  return $keys
}

# -- Width ---------------------------------------------------------------------

set tech [ord::get_db_tech]

# The router narrows a wire to the pin's own width in its last stub into a
# pin that is narrower than the trunk (a taper). A shape no longer than the
# access reach that lies within that reach of such a pin of its net is
# counted as pin access and listed with its place. Every other shape is held to the rule, port pins
# too. A router segment that lies wholly inside a wider shape of its net on
# the same layer adds no metal of its own, so it is listed and not judged.
set access_reach [expr {[info exists ::env(PIN_ACCESS_UM)] ? $::env(PIN_ACCESS_UM) : 1.5}]

proc pin_shapes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pins [list $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $pins
}

proc narrowest_pin {pins name} {
  set width ""
  foreach pin $pins {
    lassign $pin owner - x0 y0 x1 y1
    if {$owner ne $name} continue
    set side [expr {min($x1 - $x0, $y1 - $y0)}]
    if {$width eq "" || $side < $width} { set width $side }
  }
  return $width
}

# Returns the pin that a short shape leads into, within the access reach,
# when that pin is narrower than the shape's rule, else an empty list.
proc access_pin {shape pins need} {
  global access_reach dbu
  lassign $shape layer x0 y0 x1 y1
  set reach [expr {round($access_reach * $dbu)}]
  if {max($x1 - $x0, $y1 - $y0) > $reach} { return {} }
  foreach pin $pins {
    lassign $pin name - px0 py0 px1 py1
    if {$x1 < $px0 - $reach || $x0 > $px1 + $reach || $y1 < $py0 - $reach || $y0 > $py1 + $reach} continue
    set width [narrowest_pin $pins $name]
    if {$width < $need} { return [list $name $width] }
  }
  return {}
}

proc inside_wider {shape shapes need} {
  lassign $shape layer x0 y0 x1 y1
  foreach other $shapes {
    lassign $other olayer ox0 oy0 ox1 oy1
    if {$olayer ne $layer || min($ox1 - $ox0, $oy1 - $oy0) < $need} continue
    if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} { return 1 }
  }
  return 0
}

set rows {}
set access_stubs {}
set covered {}
set misses 0
set trunk_shapes {}
set unrouted {}
dict for {name net} $trunk {
  set shapes [shapes_of $net]
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set narrow 0
  set narrowest ""
  set pins [pin_shapes $net]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set need [expr {$factor * [[$tech findLayer $layer] getWidth]}]
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    if {$width < $need} {
      set pin [access_pin $shape $pins $need]
      if {$pin ne ""} {
        lappend access_stubs [list $name $shape {*}$pin]
        continue
      }
      if {[inside_wider $shape $shapes $need]} {
        lappend covered [list $name $shape]
        lappend trunk_shapes [list $name $shape]
        continue
      }
      incr narrow
      if {$narrowest eq "" || $width < [lindex $narrowest 0]} {
        set narrowest [list $width $layer [um $x0] [um $y0]]
      }
    }
    lappend trunk_shapes [list $name $shape]
  }
  dict set width_result $name [list [llength $shapes] $narrow $narrowest]
}

# -- Spacing -------------------------------------------------------------------

# Trunk shapes go into buckets grown by the needed spacing, and every shape of
# every other net on the same layer is measured against those it meets.
set index [dict create]
foreach entry $trunk_shapes {
  lassign $entry name shape
  set reach [expr {$factor * [[$tech findLayer [lindex $shape 0]] getSpacing]}]
  foreach key [buckets $shape $reach] { dict lappend index $key $entry }
}

set close [dict create]
foreach net [$block getNets] {
  set owner [$net getName]
  foreach other [shapes_of $net] {
    lassign $other layer ox0 oy0 ox1 oy1
    set seen {}
    foreach key [buckets $other 0] {
      if {![dict exists $index $key]} continue
      foreach entry [dict get $index $key] {
        lassign $entry name shape
        if {$name eq $owner || [dict exists $seen $shape]} continue
        dict set seen $shape 1
        lassign $shape - x0 y0 x1 y1
        set dx [expr {max(0, max($ox0 - $x1, $x0 - $ox1))}]
        set dy [expr {max(0, max($oy0 - $y1, $y0 - $oy1))}]
        set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        set need [expr {$factor * [[$tech findLayer $layer] getSpacing]}]
        if {$gap < $need} {
          dict lappend close $name [list [um $gap] $layer $owner [um $x0] [um $y0]]
        }
      }
    }
  }
}

# -- Report --------------------------------------------------------------------

puts [format "%-28s %-20s %7s %7s %7s  %s" net slice shapes narrow close result]
puts [string repeat - 80]
set slice_of [dict create]
dict for {inst net_name} $reached { dict lappend slice_of $net_name $inst }
dict for {name net} $trunk {
  set slices [expr {[dict exists $slice_of $name] ? [join [dict get $slice_of $name] ,] : "-"}]
  if {$name in $unrouted} {
    puts [format "%-28s %-20s %7s %7s %7s  %s" $name $slices - - - "FAIL (not routed)"]
    incr misses
    continue
  }
  lassign [dict get $width_result $name] count narrow narrowest
  set near [expr {[dict exists $close $name] ? [llength [dict get $close $name]] : 0}]
  set ok [expr {$narrow == 0 && $near == 0}]
  if {!$ok} { incr misses }
  puts [format "%-28s %-20s %7d %7d %7d  %s" $name $slices $count $narrow $near [expr {$ok ? "pass" : "FAIL"}]]
  if {$narrowest ne ""} {
    puts [format "    narrowest %.3f um on %s at (%.2f, %.2f)" [um [lindex $narrowest 0]] {*}[lrange $narrowest 1 end]]
  }
  if {$near} {
    set worst [lindex [lsort -real -index 0 [dict get $close $name]] 0]
    puts [format "    %.3f um from %s on %s near (%.2f, %.2f)" [lindex $worst 0] [lindex $worst 2] [lindex $worst 1] {*}[lrange $worst 3 4]]
  }
}
puts [string repeat - 80]
foreach stub [lsort -index 0 $access_stubs] {
  lassign $stub name shape pin pin_width
  lassign $shape layer x0 y0 x1 y1
  puts [format "pin access stub: %-14s %-9s at (%.2f, %.2f) %.3f x %.3f um into %s (%.3f um wide)" \
    $name $layer [um $x0] [um $y0] [um [expr {max($x1 - $x0, $y1 - $y0)}]] [um [expr {min($x1 - $x0, $y1 - $y0)}]] \
    $pin [um $pin_width]]
}
foreach entry [lsort -index 0 $covered] {
  lassign $entry name shape
  lassign $shape layer x0 y0 x1 y1
  puts [format "inside wider metal: %-14s %-9s at (%.2f, %.2f) %.3f x %.3f um" \
    $name $layer [um $x0] [um $y0] [um [expr {max($x1 - $x0, $y1 - $y0)}]] [um [expr {min($x1 - $x0, $y1 - $y0)}]]]
}
puts [format "pin access stubs, not judged: %d shapes (reach %.2f um, into pins narrower than the rule)" \
  [llength $access_stubs] $access_reach]
puts "router segments inside wider metal of their net: [llength $covered]"
set slices_reached [dict size $reached]
puts "slice clock pins reached: $slices_reached of $slice_count ([join [lsort [dict keys $reached]] {, }])"
if {$slices_reached != $slice_count} { incr misses }
puts "read: $layout, $slice_lef"
puts "not checked: spacing to instance pins and obstructions, and cut layers"
if {$misses || [dict size $trunk] == 0} {
  puts "check_clock_trunk: FAIL, [expr {max($misses, 1)}] items missed"
  exit 1
}
puts "check_clock_trunk: PASS, [dict size $trunk] trunk nets at twice minimum width and spacing"
exit 0
