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
# see the same arrival as those flops. The difference is bounded by the
# tree's own skew limit at the slow corner, where the read path binds.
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
  set worst [expr {max($worst, abs($difference))}]
  puts $report [format "%-18s %10.3f %10.3f %10.3f %6d" \
    $macro_name $clock_arrival $mean $difference [llength $captures]]
}
close $report
puts [exec cat $stage_dir/reports/sram_clocks.txt]
if {$worst > $cts_max_skew} {
  fail [format "an SRAM clock pin is %.3f ns off its capture flops" $worst]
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
