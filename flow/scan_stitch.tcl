# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains ordered by placed location
# ----------------------------------------------------------------------------

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Removes a net that nothing reads, with the tie, buffer or inverter cells
# that drove it and whatever of their inputs is left unread in turn.
proc remove_unread_net {net} {
  if {[llength [$net getBTerms]]} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(tie(hi|lo)|buf_|inv_)} $master]} return
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs { remove_unread_net $input }
}

proc stitch_scan_chains {chain_count band_height} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Scan flops by location
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set total [llength $flops]

  # Each chain takes a horizontal band of the flops, walked row by row in
  # alternating directions so that no shift wire crosses the band.
  set band [expr {round($band_height * $dbu)}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set rows  [dict create]
    foreach flop [lrange $flops $first $last] {
      dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set sorted [lsort -integer -index 1 [dict get $rows $row]]
      if {!$forward} { set sorted [lreverse $sorted] }
      lappend order {*}$sorted
      set forward [expr {!$forward}]
    }

    # Port to first flop, flop to flop, last flop to port
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set link 0
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $previous
      set previous [scan_net [$inst findITerm Q] "scan_link_${chain}_[incr link]"]
    }

    # The RTL ties each scan output low until the chain is stitched.
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} { remove_unread_net $tied }
    $scan_out connect $previous

    puts [format "scan chain %d: %d flops" $chain [llength $order]]
  }
}
