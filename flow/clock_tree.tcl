# ----------------------------------------------------------------------------
# clock_tree.tcl : clock tree and port budgets behind it
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/spare_cells.tcl
load_stage 8_place_detail "" {slow fast}

estimate_parasitics -placement

# -- Tree ----------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too, so leaf clusters stay at
# 8. The skew limit keeps the port registers near the mean arrival that the
# port budgets count from. The option that sets it is the tool's own, so the
# hook spells it.
set tree_options {}
if {[llength [info procs clock_tree_options]]} {
  set tree_options [clock_tree_options $cts_max_skew]
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$tree_options
hold_spare_flops

# -- Port budgets behind the tree ----------------------------------------------

set ::clock_tree_built 1
read_constraints ""
estimate_parasitics -placement

# -- SRAM clocks against their capture flops -----------------------------------

# Each read is captured in a flop at the macro's pins, so its clock pin should
# see the same arrival as those flops, less any lead. The difference is
# bounded by the tree's own skew limit at the slow corner, where the read
# path binds.
proc pin_arrival {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -scenes slow -unconstrained]
  if {![llength $paths]} { return "" }
  get_property [lindex [get_property [lindex $paths 0] points] end] arrival
}

# Flops behind a net, through any buffers that repair put in between
proc capture_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found [$inst getName]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[capture_flops [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# -- SRAM clocks ahead of their capture flops ---------------------------------

# At 7.407 ns the 512x64 store's read (6.8 ns clock to output at the slow
# corner) leaves almost nothing before its capture flops, while its address
# and data inputs have over 2 ns to spare. Where sram_clock_lead is set, each
# SRAM clock pin is moved up its own branch of the tree to the buffer level
# that reaches it about that much earlier, onto the net of that level, or of
# a buffer beside it on the same parent net, that is nearest and still under
# the fanout limit.
proc lead_sram_clock {macro_name lead} {
  global cts_cluster_size
  set block [ord::get_db_block]
  set clock [[$block findInst $macro_name] findITerm A_CLK]
  set path  [lindex [find_timing_paths -to [get_pins $macro_name/A_CLK] -path_delay max -scenes slow -unconstrained] 0]
  set points [get_property $path points]
  set target [expr {[get_property [lindex $points end] arrival] - $lead}]

  set level ""
  set nearest 1e9
  foreach point [lrange $points 0 end-2] {
    set pin [get_full_name [get_property $point pin]]
    if {![string match clkbuf_*/X $pin]} continue
    set miss [expr {abs([get_property $point arrival] - $target)}]
    if {$miss < $nearest} {
      set level [$block findInst [file dirname $pin]]
      set nearest $miss
    }
  }
  if {$level eq "" || $nearest > 0.1} { fail "no tree level reaches $macro_name/A_CLK $lead ns earlier" }

  lassign [$clock getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach iterm [[[$level findITerm A] getNet] getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set net [[$driver findITerm X] getNet]
    if {[llength [$net getITerms]] - 1 >= $cts_cluster_size} continue
    lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { fail "every net beside [$level getName] is at the fanout limit" }

  set old [$clock getNet]
  $clock disconnect
  $clock connect $best
  puts [format "%s/A_CLK moved from %s to %s, %.0f um from its driver" \
    $macro_name [$old getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

  # A leaf buffer that clocked the SRAM alone goes with its net.
  if {[llength [$old getITerms]] == 1} {
    set leaf [[lindex [$old getITerms] 0] getInst]
    puts "removed [$leaf getName], which drove no other pin"
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $old
  }
}

if {$sram_clock_lead > 0} {
  foreach master $macro_masters {
    foreach inst [macros_of $master] {
      lead_sram_clock [$inst getName] $sram_clock_lead
    }
  }
  estimate_parasitics -placement
}

set report [open $stage_dir/reports/sram_clocks.txt w]
puts $report [format "%-18s %10s %10s %10s %6s" macro "clock pin" captures difference flops]
set worst 0.0
foreach macro_name [lmap inst [concat {*}[lmap master $macro_masters { macros_of $master }]] { $inst getName }] {
  set captures {}
  foreach iterm [[[ord::get_db_block] findInst $macro_name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend captures {*}[capture_flops [$iterm getNet]]
    }
  }
  set captures [lsort -unique $captures]
  set clock_arrival [pin_arrival [get_pins $macro_name/A_CLK]]
  set total 0.0
  foreach flop $captures {
    set total [expr {$total + [pin_arrival [get_pins $flop/CLK]]}]
  }
  set mean [expr {$total / max(1, [llength $captures])}]
  set difference [expr {$clock_arrival - $mean}]
  set worst [expr {max($worst, abs($difference + $sram_clock_lead))}]
  puts $report [format "%-18s %10.3f %10.3f %10.3f %6d" \
    $macro_name $clock_arrival $mean $difference [llength $captures]]
}
close $report
puts [exec cat $stage_dir/reports/sram_clocks.txt]
if {$worst > $cts_max_skew} {
  fail [format "an SRAM clock pin is %.3f ns off its aim against its capture flops" $worst]
}

# -- Legal placement of the tree ----------------------------------------------

detailed_placement
set report $stage_dir/reports/check_placement.txt
check_placement -verbose > $report
if {[file size $report] > 0} {
  fail "placement is not legal, see $report"
}

report_clock_skew
report_worst_slack -max
report_worst_slack -min

save_stage 9_clock_tree
