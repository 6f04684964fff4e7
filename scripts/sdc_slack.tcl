# ----------------------------------------------------------------------------
# sdc_slack.tcl : slack of one constraints file, port by port
# ----------------------------------------------------------------------------

# Run in sta from the project root by check_sdc.py, which gives the inputs in
# the environment: CORNERS, LIBERTY_corner, SPEF_corner, NETLIST, TOP, SDC
# and ORIGINAL. Only the lines that start with "sdc-slack" are read back.

set corners $::env(CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

foreach corner $corners {
  set scene {}
  if {[llength $corners] > 1} { set scene [list -corner $corner] }
  foreach library $::env(LIBERTY_$corner) {
    read_liberty {*}$scene $library
  }
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
foreach corner $corners {
  if {$::env(SPEF_$corner) eq ""} continue
  set scene {}
  if {[llength $corners] > 1} { set scene [list -corner $corner] }
  read_spef {*}$scene $::env(SPEF_$corner)
}

# -- Constraints ---------------------------------------------------------------

# The original constraints find their port budgets' registers only once the
# tree is marked as built. The stand-alone file must need nothing of the kind.
if {$::env(ORIGINAL)} {
  set ::clock_tree_built 1
}
puts "sdc-slack begin read"
read_sdc $::env(SDC)
puts "sdc-slack end read"

# -- Slack ---------------------------------------------------------------------

proc worst {corner delay args} {
  set path_ends [find_timing_paths {*}$args -path_delay $delay -scenes $corner \
                   -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} { return none }
  set slack {}
  foreach path_end $path_ends { lappend slack [get_property $path_end slack] }
  format %.4f [tcl::mathfunc::min {*}$slack]
}

proc port_names {ports} {
  set names {}
  foreach port $ports { lappend names [get_full_name $port] }
  lsort $names
}

set inputs  [port_names [all_inputs -no_clocks]]
set outputs [port_names [all_outputs]]

# A session of one corner has a single scene of the timer's own name.
foreach corner $corners {
  set scene $corner
  if {[llength $corners] == 1} { set scene [lindex [sta::scenes] 0] }
  set tns [format %.4f [total_negative_slack -max -scene $scene]]
  puts "sdc-slack $corner design setup [worst $scene max] hold [worst $scene min] tns $tns"
  foreach name $inputs {
    set port [get_ports $name]
    puts "sdc-slack $corner $name setup [worst $scene max -from $port] hold [worst $scene min -from $port]"
  }
  foreach name $outputs {
    set port [get_ports $name]
    puts "sdc-slack $corner $name setup [worst $scene max -to $port] hold [worst $scene min -to $port]"
  }
}
puts "sdc-slack end"
