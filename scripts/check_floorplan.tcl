# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------

set design   $::env(DESIGN)
set layout   $::env(LAYOUT)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$design/settings.tcl"}]
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# -- Targets -------------------------------------------------------------------

set max_utilization 0.56
set aspect_margin   0.05
set top_signal      5
set first_sync_stage      {(^|[./\\])stage1([$\[]|_reg|$)}

# Each macro: name prefix, orientation, place.
set targets(pna_slice,macros) {
  {u_acc    R0 north}
  {u_frame1 R0 west_upper}
  {u_frame0 MX west_lower}
}
set targets(pna_slice,chains) 4
set targets(pna_slice,aspect) 1.6
set targets(pna_slice,west)   {}

set targets(pna_core,macros) {
  {u_slice0 R0   north_west}
  {u_slice1 MY   north_east}
  {u_slice2 MX   south_west}
  {u_slice3 R180 south_east}
}
set targets(pna_core,chains) 17
set targets(pna_core,aspect) 1.0
set targets(pna_core,west)   {clk rst_n smp_valid smp_data*}

if {![info exists targets($design,chains)]} {
  puts "check_floorplan: no targets for design $design"
  exit 2
}

# -- Results -------------------------------------------------------------------

set rows    {}
set misses  0
set unread  {}

proc result {item measured target ok} {
  global rows misses
  lappend rows [list $item $measured $target [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} { incr misses }
}

proc finish {} {
  global rows misses unread layout settings
  puts ""
  puts [format "%-34s %-30s %-22s %s" item measured target result]
  puts [string repeat - 94]
  foreach row $rows {
    puts [format "%-34s %-30s %-22s %s" {*}$row]
  }
  puts [string repeat - 94]
  puts "read: $layout, $settings"
  if {[llength $unread]} {
    puts "not checked: [join $unread {; }]"
  }
  if {$misses || ![llength $rows]} {
    puts "check_floorplan: FAIL, $misses of [llength $rows] items missed"
    exit 1
  }
  puts "check_floorplan: PASS, [llength $rows] items"
  exit 0
}

proc give_up {message} {
  global misses
  result "input" $message "readable" 0
  finish
}

# -- Inputs --------------------------------------------------------------------

foreach file [list $layout $settings] {
  if {![file readable $file]} { give_up "missing [file tail $file]" }
}

# The settings read the speed grade as the layout flow does.
set grade_suffix ""
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade_suffix _$::env(GRADE)
}
if {[catch {source $settings} message]} { give_up "settings: $message" }
# The top names its limit by region and counts its chains as the core
# chains plus the APB chain.
if {$design eq "pna_core"} {
  foreach name {spine_limit core_chains} {
    if {![info exists $name]} { give_up "settings lack $name" }
  }
  set utilization $spine_limit
  set scan_chains [expr {$core_chains + 1}]
}
foreach name {utilization macro_keepout signal_layers scan_chains} {
  if {![info exists $name]} { give_up "settings lack $name" }
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob -nocomplain $kit/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef] {
  read_lef $lef
}
if {$design eq "pna_core"} {
  set slice_lef [expr {[info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : "build/pna_slice/views/pna_slice.lef"}]
  if {![file readable $slice_lef]} { give_up "missing slice abstract $slice_lef" }
  read_lef $slice_lef
}

if {[file extension $layout] eq ".odb"} {
  set command read_db
} else {
  set command read_def
}
if {[catch {$command $layout} message]} { give_up "cannot read $layout" }

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
if {$core_width <= 0 || $core_height <= 0} { give_up "no core area" }

# -- Outline -------------------------------------------------------------------

set aspect_target $targets($design,aspect)

set aspect [expr {$core_height / $core_width}]
if {[info exists aspect_ratio]} {
  result "settings aspect_ratio" $aspect_ratio $aspect_target \
    [expr {abs($aspect_ratio - $aspect_target) < 1e-6}]
} elseif {$design eq "pna_slice"} {
  give_up "settings lack aspect_ratio"
}
result "core aspect (height/width)" [format "%.3f (%.1f x %.1f um)" $aspect $core_width $core_height] \
  [format "%.2f to %.2f" [expr {$aspect_target - $aspect_margin}] [expr {$aspect_target + $aspect_margin}]] \
  [expr {abs($aspect - $aspect_target) <= $aspect_margin}]

# -- Utilization ---------------------------------------------------------------

# Fillers, decaps and taps are left out of utilization, as the
# specification and the sign-off command count it. The kit's decaps are
# spacers like its fillers.
proc is_fill {master} {
  set type [$master getType]
  expr {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]}
}

set cell_area  0.0
set macro_area 0.0
set fill_area  0.0
set unplaced   0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} { incr unplaced }
  if {[is_fill $master]} {
    set fill_area [expr {$fill_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
result "placed instances" "[expr {[llength [$block getInsts]] - $unplaced}] of [llength [$block getInsts]]" "all" \
  [expr {$unplaced == 0 && [llength [$block getInsts]] > 0}]
result "settings utilization" $utilization "<= $max_utilization" [expr {$utilization <= $max_utilization}]

if {$design eq "pna_slice"} {
  set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  set filled [expr {$fill_area / ($core_width * $core_height)}]
  result "utilization (cells + macros)" [format "%.1f%% (fill %.1f%% left out)" [expr {100 * $used}] [expr {100 * $filled}]] \
    [format "<= %.0f%%" [expr {100 * $max_utilization}]] [expr {$used <= $max_utilization}]
}

# -- Macros --------------------------------------------------------------------

proc macro_named {prefix} {
  global macros
  set found {}
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {$name eq $prefix || [regexp "^[string map {[ \\[ ] \\]} $prefix]\[./\]" $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc box_um {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# A place holds when the macro's named edges lie within one keep-out of the
# core's edges, so that no standard-cell strip is left between them.
proc place_holds {place box} {
  global core_x0 core_y0 core_x1 core_y1 macro_keepout
  lassign $box x0 y0 x1 y1
  set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
  set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
  set near     $macro_keepout
  switch $place {
    north       { expr {$core_y1 - $y1 <= $near && $y0 > $middle_y} }
    west_upper  { expr {$x0 - $core_x0 <= $near && $y0 >= $middle_y - $near && $y1 < $core_y1} }
    west_lower  { expr {$x0 - $core_x0 <= $near && $y1 <= $middle_y + $near && $y0 > $core_y0 - 1e-6} }
    north_west  { expr {$x0 - $core_x0 <= $near && $core_y1 - $y1 <= $near} }
    north_east  { expr {$core_x1 - $x1 <= $near && $core_y1 - $y1 <= $near} }
    south_west  { expr {$x0 - $core_x0 <= $near && $y0 - $core_y0 <= $near} }
    south_east  { expr {$core_x1 - $x1 <= $near && $y0 - $core_y0 <= $near} }
    default     { return 0 }
  }
}

foreach target $targets($design,macros) {
  lassign $target prefix orientation place
  set found [macro_named $prefix]
  if {[llength $found] != 1} {
    result "$prefix present" "[llength $found] found" "1" 0
    continue
  }
  set inst [lindex $found 0]
  set box  [box_um $inst]
  result "$prefix orientation" [$inst getOrient] $orientation [expr {[$inst getOrient] eq $orientation}]
  result "$prefix place" [format "%.0f %.0f %.0f %.0f" {*}$box] $place [place_holds $place $box]
}

# -- Keep-outs -----------------------------------------------------------------

# An SRAM is kept clear when it has a halo or when no row reaches within the
# keep-out of its edges. A slice at the top needs only to have no row over it.
result "settings macro_keepout" $macro_keepout "> 0 um" [expr {$macro_keepout > 0}]
set crowded {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo ne "NULL"} continue
  set keepout [expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? $macro_keepout : 0.0}]
  lassign [box_um $inst] x0 y0 x1 y1
  set x0 [expr {$x0 - $keepout + 1e-3}]
  set y0 [expr {$y0 - $keepout + 1e-3}]
  set x1 [expr {$x1 + $keepout - 1e-3}]
  set y1 [expr {$y1 + $keepout - 1e-3}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] < $x1 && $x0 < [um [$box xMax]] &&
        [um [$box yMin]] < $y1 && $y0 < [um [$box yMax]]} {
      lappend crowded [$inst getName]
      break
    }
  }
}
result "macro keep-outs" "[expr {[llength $macros] - [llength $crowded]}] of [llength $macros] clear" "all" \
  [expr {[llength $crowded] == 0 && [llength $macros] > 0}]
foreach name $crowded { puts "keep-out: rows reach into the keep-out of $name" }

# -- Pins ----------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
    }
  }
  lsort -unique $sides
}

set wrong_side {}
set signal_pins 0
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set want east
  foreach pattern $targets($design,west) {
    if {[string match $pattern $name]} { set want west }
  }
  if {[pin_side $bterm] ne $want} { lappend wrong_side "$name ([pin_side $bterm], wants $want)" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} { lappend high_pins $name }
    }
  }
}
set west_text [expr {[llength $targets($design,west)] ? "west or east by group" : "east"}]
result "signal pins on their edge" "[expr {$signal_pins - [llength $wrong_side]}] of $signal_pins" $west_text \
  [expr {[llength $wrong_side] == 0 && $signal_pins > 0}]
foreach line [lrange $wrong_side 0 9] { puts "pin: $line" }

# -- Routing layers ------------------------------------------------------------

set top_layer [[$tech findRoutingLayer $top_signal] getName]
if {$design eq "pna_core"} {
  set top_signal 6
  set top_layer  [[$tech findRoutingLayer $top_signal] getName]
}
set highest [lindex [split $signal_layers -] end]
set highest_layer [$tech findLayer $highest]
if {$highest_layer eq "NULL"} { give_up "settings name no layer $highest" }
result "settings signal_layers" $signal_layers "up to $top_layer" \
  [expr {[$highest_layer getRoutingLevel] <= $top_signal}]
result "signal pins up to $top_layer" "[llength [lsort -unique $high_pins]] above" "0 above" \
  [expr {[llength $high_pins] == 0}]

set high_wires 0
set routed     0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    set layer [$shape getTechLayer]
    if {![$shape isVia] && [$layer getRoutingLevel] > $top_signal} {
      incr high_wires
      break
    }
  }
}
if {$routed} {
  result "signal wires up to $top_layer" "$high_wires nets above" "0" [expr {$high_wires == 0}]
} else {
  lappend unread "signal wires (none routed yet)"
}

# -- Top-level spine -----------------------------------------------------------

# The spine lies between the two slice columns and is judged in thirds from
# north to south, since its middle holds the SRAMs and the filter bank.
if {$design eq "pna_core"} {
  set west_edge $core_x0
  set east_edge $core_x1
  foreach prefix {u_slice0 u_slice2} {
    foreach inst [macro_named $prefix] { set west_edge [expr {max($west_edge, [lindex [box_um $inst] 2])}] }
  }
  foreach prefix {u_slice1 u_slice3} {
    foreach inst [macro_named $prefix] { set east_edge [expr {min($east_edge, [lindex [box_um $inst] 0])}] }
  }
  set third [expr {$core_height / 3.0}]
  foreach region {south middle north} index {0 1 2} {
    set ry0 [expr {$core_y0 + $index * $third}]
    set ry1 [expr {$ry0 + $third}]
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[regexp {^pna_slice} [$master getName]] || [is_fill $master]} continue
      lassign [box_um $inst] x0 y0 x1 y1
      set dx [expr {min($x1, $east_edge) - max($x0, $west_edge)}]
      set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
      if {$dx > 0 && $dy > 0} { set used [expr {$used + $dx * $dy}] }
    }
    set area [expr {($east_edge - $west_edge) * $third}]
    set share [expr {$area > 0 ? $used / $area : 1.0}]
    result "spine $region third utilization" [format "%.1f%%" [expr {100 * $share}]] \
      [format "<= %.0f%%" [expr {100 * $max_utilization}]] [expr {$area > 0 && $share <= $max_utilization}]
  }
}

# -- Scan chains ---------------------------------------------------------------

result "settings scan_chains" $scan_chains $targets($design,chains) \
  [expr {$scan_chains == $targets($design,chains)}]

# A scan path may pass through buffers and inverters, and at the top through a
# slice from its scan_in[k] pin to its scan_out[k] pin.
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

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# Next scan stops reachable from a net: scan data pins, slice scan inputs and
# scan output ports, searched through buffers.
proc scan_stops {net} {
  set stops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName]]} { lappend stops [list port $bterm] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend stops [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend stops [list block $inst $index]
      } elseif {[is_buffer $inst] || [scan_enable_gate $inst $iterm]} {
        lappend pending {*}[output_nets $inst]
      }
    }
  }
  return $stops
}

# An AND gate whose other input comes from the scan_en port, through buffers
# only, passes scan data while shifting (the slices' scan inputs).
proc scan_enable_gate {inst iterm} {
  if {![string match {sg13g2_and2_*} [[$inst getMaster] getName]]} { return 0 }
  foreach other [$inst getITerms] {
    if {![$other isInputSignal] || $other eq $iterm} continue
    set net [$other getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "scan_en"}] }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq "" || ![is_buffer $driver]} { return 0 }
      set net ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} { set net [$candidate getNet] }
      }
    }
  }
  return 0
}

# Clock root of a pin, traced back through buffers, clock gates and slices.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm clk] }
    if {$input eq "NULL" && [is_buffer $inst]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} { set input $candidate }
      }
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set chain_count 0
for {set chain 0} {$chain < $targets($design,chains)} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    result "scan chain $chain" "no ports" "scan_in to scan_out" 0
    continue
  }
  incr chain_count
  set net    [$scan_in getNet]
  set flops  0
  set blocks {}
  set last   ""
  set state  open
  set visited {}
  set roots  {}
  while {$state eq "open"} {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      set state [expr {[llength $stops] ? "forks at [$net getName]" : "broken at [$net getName]"}]
      break
    }
    lassign [lindex $stops 0] kind target index
    switch $kind {
      port {
        set state [expr {[$target getName] eq [$scan_out getName] ? "complete" : "ends on [$target getName]"}]
      }
      flop {
        if {[dict exists $visited [$target getName]]} { set state "loops"; break }
        dict set visited [$target getName] 1
        incr flops
        set last [string map {\\ {}} [$target getName]]
        dict set roots [clock_root [$target findITerm CLK]] 1
        set next [$target findITerm Q]
        if {$next eq "NULL" || [$next getNet] eq "NULL"} { set next [$target findITerm Q_N] }
        if {$next eq "NULL" || [$next getNet] eq "NULL"} { set state "open Q at $last"; break }
        set net [$next getNet]
      }
      block {
        lappend blocks [$target getName]
        dict set roots [clock_root [$target findITerm clk]] 1
        set last "[$target getName]/scan_out\[$index\]"
        set next [$target findITerm "scan_out\[$index\]"]
        if {$next eq "NULL" || [$next getNet] eq "NULL"} { set state "open scan_out at [$target getName]"; break }
        set net [$next getNet]
      }
    }
  }
  set text "$flops flops"
  if {[llength $blocks]} { append text " + [join $blocks ,]" }
  result "scan chain $chain" "$text, $state" "complete" [expr {$state eq "complete" && ($flops > 0 || [llength $blocks])}]
  if {$state eq "complete"} {
    set domains [dict keys $roots]
    result "scan chain $chain clock" [expr {[llength $domains] ? [join $domains ,] : "none"}] "one clock port" \
      [expr {[llength $domains] == 1 && [lindex $domains 0] ne ""}]
    result "scan chain $chain last stage" [expr {$last eq "" ? "none" : $last}] "no sync first stage" \
      [expr {![regexp $first_sync_stage $last]}]
  }
}
set extra 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && $index >= $targets($design,chains)} { incr extra }
}
result "scan chain ports" "[expr {$chain_count + $extra}] chains" $targets($design,chains) \
  [expr {$chain_count == $targets($design,chains) && $extra == 0}]

finish
