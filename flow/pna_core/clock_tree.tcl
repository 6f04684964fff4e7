# ----------------------------------------------------------------------------
# clock_tree.tcl : pna_core register trees below the trunk
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
source flow/spare_cells.tcl
load_top_stage 8_place_detail "" {slow fast}

set block [ord::get_db_block]
estimate_parasitics -placement

# -- Trees ---------------------------------------------------------------------

# The top's trees start at the trunk's end. For this step the core clock is
# defined at the output of clock_top, so the trunk and the slice branches
# above it keep their buffers and rule, and the clock gates' branches are
# balanced against the plain registers.
set top_root [$block findInst clock_top]
if {$top_root eq "NULL"} { fail "no clock_top buffer at the trunk's end" }
set period [get_property [get_clocks clk] period]
delete_clock [get_clocks clk]
create_clock -name clk -period $period [get_pins clock_top/X]

# The skew limit is an option of the tool's own, so the layout hook spells it.
set tree_options {}
if {[llength [info procs clock_tree_options]]} {
  set tree_options [clock_tree_options $cts_max_skew]
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$tree_options
hold_spare_flops

# -- pclk port -----------------------------------------------------------------

# The tree builder puts the pclk root among the APB registers, about 0.6 mm
# from the port. A timing view gives the port's net as one load on the pin,
# which put the top's views up to 24 ps off the sign-off timing in the pclk
# groups, so a buffer beside the pin drives that wire.
set pclk_term [$block findBTerm pclk]
lassign [box_microns [[lindex [$pclk_term getBPins] 0] getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
insert_buffer -buffer_cell $trunk_buffer -net [[$pclk_term getNet] getName] -buffer_name pclk_port \
  -location [list [expr {$core_x1 - 10.0}] [expr {($pin_y0 + $pin_y1) / 2.0}]]

# -- Port budgets behind the tree ----------------------------------------------

delete_clock [all_clocks]
set ::clock_tree_built 1
read_constraints ""
unused_inputs
estimate_parasitics -placement

# -- Arrivals ------------------------------------------------------------------

# The latest arrival at an unconstrained clock pin is that of the falling
# edge, which leaves the port half a period after the rising one, so half a
# period is taken off to give the latency.
proc pin_arrival {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -scenes slow -unconstrained]
  if {![llength $paths]} { return "" }
  expr {[get_property [lindex $paths 0] arrival] - $::period / 2.0}
}

proc mean {values} {
  if {![llength $values]} { return 0.0 }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Flops on the far side of a pin's net, through any buffers that repair put
# in between: loads of an output pin, drivers of an input pin.
proc flops_across {iterm} {
  set found {}
  set pending [list [$iterm getNet]]
  set outward [$iterm isOutputSignal]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {$outward != [$other isInputSignal]} continue
      set inst [$other getInst]
      if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] ne $::clock_gate} {
        lappend found [$inst getName]
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm [expr {$outward ? "X" : "A"}]] getNet]
      }
    }
  }
  return $found
}

# -- SRAM clocks against their flops -------------------------------------------

# A read port is held to the flops that capture its data, a write-only port
# to the flops that launch its address and data.
set report [open $stage_dir/reports/sram_clocks.txt w]
puts $report [format "%-24s %10s %10s %10s %6s" "clock pin" latency flops difference count]
set worst 0.0
foreach master $macro_masters {
  foreach inst [instances_of $master] {
    foreach port {A B} {
      set clock_pin [$inst findITerm ${port}_CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      set captures {}
      set launches {}
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [string match *_BIST_* $pin]} continue
        if {[string match ${port}_DOUT* $pin]} { lappend captures {*}[flops_across $iterm] }
        if {[regexp "^${port}_(ADDR|DIN)" $pin]} { lappend launches {*}[flops_across $iterm] }
      }
      set flops [lsort -unique [expr {[llength $captures] ? $captures : $launches}]]
      set clock_arrival [pin_arrival [get_pins [$inst getName]/${port}_CLK]]
      set flop_mean [mean [lmap flop $flops { pin_arrival [get_pins $flop/CLK] }]]
      set difference [expr {$clock_arrival - $flop_mean}]
      set worst [expr {max($worst, abs($difference))}]
      puts $report [format "%-24s %10.3f %10.3f %10.3f %6d" \
        [$inst getName]/${port}_CLK $clock_arrival $flop_mean $difference [llength $flops]]
    }
  }
}
close $report
puts [exec cat $stage_dir/reports/sram_clocks.txt]
if {$worst > $cts_max_skew} {
  fail [format "an SRAM clock pin is %.3f ns off its flops" $worst]
}

# -- Slices against the top's registers ----------------------------------------

# The slice view's max_clock_tree_path arc is the slice's own insertion
# delay, so a slice register is clocked at the slice pin's arrival plus it.
proc slice_insertion {} {
  global slice_views
  set file [open $slice_views/pna_slice_slow.lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;[^\}]*values\s*\(\s*"([-0-9.eE]+)} $text -> value]} {
    fail "the slice's slow view has no max_clock_tree_path"
  }
  return $value
}

set top_arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} continue
  set arrival [pin_arrival $pin]
  if {$arrival ne ""} { lappend top_arrivals $arrival }
}
set insertion [slice_insertion]
set report [open $stage_dir/reports/clock_balance.txt w]
puts $report [format "%-28s %8.3f ns" "top registers, mean" [mean $top_arrivals]]
puts $report [format "%-28s %8.3f ns" "slice insertion (view)" $insertion]
foreach slice [instances_of $slice_master] {
  set arrival [pin_arrival [get_pins [$slice getName]/clk]]
  puts $report [format "%-28s %8.3f ns" "[$slice getName] registers" [expr {$arrival + $insertion}]]
}
close $report
puts [exec cat $stage_dir/reports/clock_balance.txt]

# -- Legal placement of the tree -----------------------------------------------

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
