# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across the hierarchy
# ----------------------------------------------------------------------------

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set signoff_dir [setting SIGNOFF_DIR build/signoff]
set top         [setting TOP pna_core]
set top_run     [setting TOP_RUN $top]
set block_name  [setting BLOCK pna_slice]
set instances   [setting INSTANCES {u_slice0 u_slice1 u_slice2 u_slice3}]
set sdc_pattern [setting SDC "constraints/${top}_%s.sdc"]
set func_sdc    [setting FUNC_SDC [format $sdc_pattern func]]
set modes       {func shift}
set corners     {slow_1p08V_125C fast_1p32V_m40C}
set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
}

proc netlist_of {name} {
  global signoff_dir
  return $signoff_dir/$name/layout/final.v
}

proc spef_of {name corner} {
  global signoff_dir
  return $signoff_dir/$name/parasitics/$corner.spef
}

# A speed grade has func constraints of its own and shares the others.
proc sdc_of {mode} {
  global sdc_pattern func_sdc
  if {$mode eq "func"} { return $func_sdc }
  return [format $sdc_pattern $mode]
}

# -- One mode at one corner ----------------------------------------------------

if {[info exists ::env(FLAT_MODE)]} {
  set mode   $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set speed  [lindex [split $corner _] 0]

  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
    # The SRAMs' fast view is characterized at -55 C, the nearest to the cells' -40 C.
    foreach lib [glob -nocomplain $kit/sg13g2_sram/lib/${master}_${speed}_*.lib] {
      read_liberty $lib
    }
  }

  # The link keeps the hierarchy, because read_spef -path needs each slice
  # instance and its ports. A flat link has no instance to read into.
  read_verilog [netlist_of $block_name]
  read_verilog [netlist_of $top_run]
  link_design -hier $top

  read_spef [spef_of $top_run $corner]
  foreach instance $instances {
    read_spef -path $instance [spef_of $block_name $corner]
  }

  # The port budgets follow the built tree's mean arrival.
  set ::clock_tree_built 1
  read_sdc [sdc_of $mode]
  set_propagated_clock [all_clocks]

  # Loaded nets without parasitics
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    set others [lsearch -all -inline -exact -not [lmap pin [get_pins -quiet -of_objects $net] { get_full_name $pin }] $name]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $others] || [llength $outputs]} {
      puts "no parasitics on the loaded net of $name"
      incr bare
    }
  }

  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns  [worst_slack -min]
  set hold_tns  [total_negative_slack -min]
  report_checks -path_delay max -group_path_count 3 -digits 3
  report_checks -path_delay min -group_path_count 3 -digits 3
  puts [format "FLAT %s %s %.4f %.4f %.4f %.4f %d" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $bare]
  exit 0
}

# -- Every mode and corner -----------------------------------------------------

# Each mode and corner runs in a session of its own, so that no corner's
# clock latency leaks into another's.
set inputs [list [netlist_of $top_run] [netlist_of $block_name]]
foreach corner $corners {
  lappend inputs [spef_of $top_run $corner] [spef_of $block_name $corner]
}
foreach mode $modes {
  lappend inputs [sdc_of $mode]
}
set missing {}
foreach file $inputs {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  puts "read: nothing; missing [join $missing {, }]"
  puts "flat_timing: FAIL, cannot decide without its inputs"
  exit 1
}

set work [setting WORK build/flat_timing]
file mkdir $work
set rows {}
set unannotated {}
set misses 0
set broken 0
foreach mode $modes {
  foreach corner $corners {
    set log $work/$mode.$corner.log
    set ::env(FLAT_MODE)   $mode
    set ::env(FLAT_CORNER) $corner
    catch {exec [info nameofexecutable] -threads [thread_count] -exit [info script] > $log 2>@1}
    set stream [open $log]
    set found [regexp -line "^FLAT $mode $corner (\\S+) (\\S+) (\\S+) (\\S+) (\\d+)$" [read $stream] -> setup_wns setup_tns hold_wns hold_tns bare]
    close $stream
    if {!$found || ![string is double -strict $setup_wns] || ![string is double -strict $hold_wns]} {
      lappend rows [list $mode $corner - - - - "FAIL (no result, see $log)"]
      incr broken
      continue
    }
    set ok [expr {$setup_wns >= 0 && $hold_wns >= 0}]
    if {!$ok} { incr misses }
    lappend rows [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [expr {$ok ? "pass" : "FAIL"}]]
    if {$bare} {
      lappend unannotated "$mode $corner: $bare loaded nets without parasitics, FAIL"
      incr misses
    }
  }
}
unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

puts [format "%-6s %-16s %10s %10s %10s %10s  %s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" result]
puts [string repeat - 84]
foreach row $rows {
  lassign $row mode corner a b c d result
  if {$a eq "-"} {
    puts [format "%-6s %-16s %10s %10s %10s %10s  %s" $mode $corner - - - - $result]
  } else {
    puts [format "%-6s %-16s %10.3f %10.3f %10.3f %10.3f  %s" $mode $corner $a $b $c $d $result]
  }
}
puts [string repeat - 84]
foreach line $unannotated { puts $line }
puts "read: [join $inputs {, }]"
puts "slice parasitics read into: [join $instances {, }]; reports in $work"
if {$misses || $broken} {
  puts "flat_timing: FAIL, [expr {$misses + $broken}] items with negative slack, nets without parasitics or no result"
  exit 1
}
puts "flat_timing: PASS, no negative slack and every loaded net annotated in [llength $rows] runs"
exit 0
