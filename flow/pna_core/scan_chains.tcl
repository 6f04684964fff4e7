# ----------------------------------------------------------------------------
# scan_chains.tcl : top scan segments joined to the slice chains
# ----------------------------------------------------------------------------

# -- Clock domains -------------------------------------------------------------

# Scan flops reached from a clock port through buffers and clock gates.
proc clock_domain {port} {
  set block [ord::get_db_block]
  set flops {}
  set nets  [list [[$block findBTerm $port] getNet]]
  set seen  [dict create]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm SCD] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
        continue
      }
      foreach output {X Y GCLK} {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $flops
}

proc location {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# Nearest-neighbour walk from a point, returned in reverse so that the
# segment ends next to that point.
proc walk_to {flops x y} {
  set left  $flops
  set order {}
  while {[llength $left]} {
    set best -1
    set best_distance 1e18
    set index 0
    foreach flop $left {
      lassign [location $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $flop
    lassign [location $flop] x y
  }
  lreverse $order
}

# A segment ends on a flop that is no synchronizer's first stage and drives
# no slice pin. The end drives the next slice's scan input, and a slice's
# timing view cannot hold two of its pins on one net. The nearest such flop
# is moved to the end.
proc may_end {flop} {
  global sync_first
  if {[string match $sync_first [$flop getName]]} { return 0 }
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return 0 }
  }
  return 1
}

proc settle_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $order $index]
    if {[may_end $flop]} {
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  fail "no flop may end a scan segment"
}

proc output_net {inst name} {
  set iterm [$inst findITerm Q]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Chains a list of flops from a net and returns the last flop's output net.
proc stitch {start order prefix} {
  set previous $start
  set link 0
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop ${prefix}_[incr link]]
  }
  return $previous
}

proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  set net  [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

set core_flops [clock_domain clk]
set apb_flops  [clock_domain pclk]
set total [llength [lsort -unique [concat $core_flops $apb_flops]]]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
if {$total != [llength $core_flops] + [llength $apb_flops]} { fail "a scan flop is clocked from both clock ports" }
if {$total != $scan_flops} { fail "[expr {$scan_flops - $total}] scan flops are reached by neither clock" }

# -- Core chains ---------------------------------------------------------------

# Each slice takes the core flops in its quarter of the turn around the die
# centre, cut into one wedge a chain. A segment runs from its scan_in port
# through the wedge, outside in, and ends beside the slice's scan input.
set slice_order {u_slice1 u_slice0 u_slice2 u_slice3}
set angled {}
foreach flop $core_flops {
  lassign [location $flop] x y
  set angle [expr {atan2($y - $centre_y, $x - $centre_x)}]
  if {$angle < 0} { set angle [expr {$angle + 2 * acos(-1)}] }
  lappend angled [list $flop $angle]
}
set angled [lsort -real -index 1 $angled]
set count  [llength $angled]
set wedges [expr {[llength $slice_order] * 4}]

set wedge 0
set report [open $stage_dir/reports/scan_chains.txt w]
# The RTL gates each slice scan input with scan_en, so the segment goes in
# front of the gate's input that the scan_in port drives.
proc gate_input {slice_in start} {
  foreach iterm [[$slice_in getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $start} { return $input }
    }
  }
  fail "[[$slice_in getInst] getName]/[[$slice_in getMTerm] getName] is not driven by a gate on its scan_in port"
}

foreach slice_name $slice_order {
  set slice [$block findInst $slice_name]
  set number [string range $slice_name end end]
  for {set chain 0} {$chain < 4} {incr chain} {
    set first [expr {$wedge * $count / $wedges}]
    set last  [expr {($wedge + 1) * $count / $wedges - 1}]
    set flops {}
    foreach entry [lrange $angled $first $last] { lappend flops [lindex $entry 0] }
    incr wedge

    set port      [expr {4 * $number + $chain}]
    set slice_in  [$slice findITerm "scan_in\[$chain\]"]
    lassign [pin_centre $slice_in] x y
    set order     [settle_end [walk_to $flops $x $y]]
    set start     [port_net "scan_in\[$port\]"]
    set entry     [gate_input $slice_in $start]
    $entry disconnect
    set end [stitch $start $order scan_link_$port]
    $entry connect $end
    set line [format "chain %2d: %4d top flops, then %s scan_in\[%d\]" $port [llength $order] $slice_name $chain]
    puts $line
    puts $report $line
  }
}

# -- APB chain -----------------------------------------------------------------

# scan_out of the APB chain is tied low in the RTL until it is stitched here.
# The tie and any buffer between it and the port go with it.
proc remove_dangling {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
      set driver [$iterm getInst]
    }
    set next NULL
    if {$driver ne ""} {
      if {![string match {sg13g2_tie*} [[$driver getMaster] getName]] &&
          ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} return
      set input [$driver findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set out_term [$block findBTerm "scan_out\[$apb_chain\]"]
set tied     [$out_term getNet]
$out_term disconnect
remove_dangling $tied
set in_box [[lindex [[$block findBTerm "scan_in\[$apb_chain\]"] getBPins] 0] getBBox]
set order  [lreverse [walk_to $apb_flops [microns [$in_box xMin]] [microns [$in_box yMin]]]]
set order  [settle_end $order]
set end    [stitch [port_net "scan_in\[$apb_chain\]"] $order scan_link_$apb_chain]
$out_term connect $end
set line [format "chain %2d: %4d pclk flops" $apb_chain [llength $order]]
puts $line
puts $report $line
close $report
