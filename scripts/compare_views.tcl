# ----------------------------------------------------------------------------
# compare_views.tcl : port timing of a sign-off layout or a view
# ----------------------------------------------------------------------------

# -- Design --------------------------------------------------------------------

foreach library $::env(LIBRARIES) { read_liberty $library }

if {$::env(SIDE) eq "signoff"} {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /

  # The port budgets measure the routed clock tree.
  set ::clock_tree_built 1
  cd $::env(CONSTRAINTS_ROOT)
  source $::env(CONSTRAINTS)
  cd $::env(WORK)
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }

  # The timer keeps the nets it reduced while the budgets were read, so the
  # extraction is read again, as the sign-off does.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
} else {
  read_verilog $::env(NETLIST)
  link_design harness
  read_sdc $::env(HARNESS_SDC)
}

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# -- Effective constraints -----------------------------------------------------

if {$::env(SIDE) eq "signoff"} {
  write_sdc -no_timestamp -digits 6 $::env(WORK)/effective.sdc
}

# -- Worst path at each port ---------------------------------------------------

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return - }
  get_name $clock
}

proc end_kind {end} {
  if {[$end is_output_delay]} { return output }
  if {[$end is_path_delay]} { return path_delay }
  if {[$end is_check]} { return check }
  return other
}

proc worst_end {delay args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  return $worst
}

set table [open $::env(TABLE) w]
set ports [concat [lmap port [all_inputs -no_clocks] { list in $port }] [lmap port [all_outputs] { list out $port }]]

foreach entry $ports {
  lassign $entry direction port
  set name [get_full_name $port]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach delay {max min} {
    set end [worst_end $delay $side $port]
    if {$end eq ""} {
      puts $table "port $direction $name $delay none"
      continue
    }
    set slack [get_property $end slack]
    set points [get_property $end points]
    set port_point [expr {$direction eq "in" ? [lindex $points 0] : [lindex $points end]}]
    set arrival [get_property $port_point arrival]
    set end_arrival [get_property [lindex $points end] arrival]
    set required [expr {$delay eq "max" ? $end_arrival + $slack : $end_arrival - $slack}]
    puts $table [format "port %s %s %s %.6f %.6f %.6f %s %s %s" $direction $name $delay $slack $arrival $required \
      [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] [end_kind $end]]
  }
}

puts $table "end"
close $table
