# ----------------------------------------------------------------------------
# check_clock_tree.tcl : clock skew, insertion delay and clock slew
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

# The four slice clock pins are placed symmetrically about the root, so their
# arrivals may differ by no more than the hold uncertainty.
set slice_skew_limit 0.05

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

if {[info exists ::env(TREE_MODE)]} {
  set mode   $::env(TREE_MODE)
  set corner $::env(TREE_CORNER)
  set speed  [lindex [split $corner _] 0]

  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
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

  # Clock-path slew limits are recorded as the constraints set them.
  set clock_slew_limits {}
  rename set_max_transition constrained_max_transition
  proc set_max_transition {args} {
    if {"-clock_path" in $args} {
      foreach word $args {
        if {[string is double -strict $word]} {
          lappend ::clock_slew_limits $word
          break
        }
      }
    }
    constrained_max_transition {*}$args
  }
  set ::clock_tree_built 1
  read_sdc [sdc_of $mode]
  set_propagated_clock [all_clocks]

  # Clock tree pins, walked from each clock source through buffers, gates
  # and muxes up to the register and macro clock pins. A net seen from a
  # slice port ends at the port, so the walk goes on into the net on its
  # other side, which carries the port's name.
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] 1 }
  set tree [dict create]
  foreach clock [all_clocks] {
    set pending [get_nets -of_objects [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]]
    set seen [dict create]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[get_property $pin is_hierarchical]} {
          lappend pending {*}[get_nets -quiet $name] {*}[get_nets -quiet -of_objects $pin]
          continue
        }
        dict set tree $name $pin
        if {[get_property $pin direction] ne "input" || [dict exists $sinks $name]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          dict set tree [get_full_name $output] $output
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next]} { lappend pending $next }
        }
      }
    }
  }

  # Slew at every tree pin
  set limit [expr {[llength $clock_slew_limits] ? [tcl::mathfunc::min {*}$clock_slew_limits] : ""}]
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  dict for {name pin} $tree {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
    if {$limit ne "" && $slew > $limit} { incr over }
  }
  set unreached 0
  dict for {name -} $sinks {
    if {![dict exists $tree $name]} { incr unreached }
  }
  puts [format "TREE_SLEW %s %s %d %.4f %s %s %d %d" $mode $corner [dict size $tree] $worst_slew \
    [expr {$limit eq "" ? "none" : $limit}] [expr {$worst_pin eq "" ? "-" : $worst_pin}] $over $unreached]

  # Insertion delay and skew, in the functional mode only
  if {$mode eq "func"} {
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set groups [dict create]
      foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
          set arrival [get_property $pin arrival_max_$edge]
          set group top
          foreach instance $instances {
            if {[string first "$instance/" [get_full_name $pin]] == 0} { set group $instance }
          }
          dict lappend groups all $arrival
          dict lappend groups $group $arrival
        }
      }
      dict for {group arrivals} $groups {
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts [format "TREE_REGS %s %s %s %d %.4f %.4f" $corner $clock_name $group [llength $arrivals] $low $high]
      }
    }

    # A slice's clock pin is read at the first cells that it feeds: tree
    # pins inside the slice on a net driven from outside it. At the
    # hierarchical pin itself the timer gives the driver's arrival, without
    # the wire.
    foreach instance $instances {
      set arrival ""
      dict for {name pin} $tree {
        if {[string first "$instance/" $name] != 0 || [get_property $pin direction] ne "input"} continue
        set inside 0
        foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
          if {[get_property $other direction] eq "output" && [string first "$instance/" [get_full_name $other]] == 0} { set inside 1 }
        }
        if {$inside} continue
        set value [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $value < $arrival} { set arrival $value }
      }
      puts [format "TREE_SLICE %s %s %s" $corner $instance [expr {$arrival eq "" ? "none" : $arrival}]]
    }
  }
  exit 0
}

# -- Every mode and corner -----------------------------------------------------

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
  puts "check_clock_tree: FAIL, cannot decide without its inputs"
  exit 1
}

set work [setting WORK build/clock_tree]
file mkdir $work
set text ""
set broken 0
foreach mode $modes {
  foreach corner $corners {
    set log $work/$mode.$corner.log
    set ::env(TREE_MODE)   $mode
    set ::env(TREE_CORNER) $corner
    catch {exec [info nameofexecutable] -threads [thread_count] -exit [info script] > $log 2>@1}
    set stream [open $log]
    set found [read $stream]
    close $stream
    if {![regexp -line "^TREE_SLEW $mode $corner " $found]} {
      puts "no result for $mode at $corner, see $log"
      incr broken
    }
    append text $found
  }
}

set misses 0

# -- Insertion delay and skew --------------------------------------------------

puts [format "%-16s %-14s %8s %10s %10s %10s %10s  %s" corner sinks count "min (ns)" "max (ns)" "skew (ns)" target result]
puts [string repeat - 98]
foreach corner $corners {
  foreach {- clock group count low high} [regexp -all -inline -line "^TREE_REGS $corner (\\S+) (\\S+) (\\d+) (\\S+) (\\S+)$" $text] {
    puts [format "%-16s %-14s %8d %10.3f %10.3f %10.3f %10s  %s" $corner "$clock $group" $count $low $high [expr {$high - $low}] - reported]
  }
  set slice_arrivals {}
  foreach {- instance arrival} [regexp -all -inline -line "^TREE_SLICE $corner (\\S+) (\\S+)$" $text] {
    if {![string is double -strict $arrival]} {
      puts [format "%-16s %-14s %8s %10s %10s %10s %10s  %s" $corner $instance - - - - - "FAIL (clock pin not found)"]
      incr misses
      continue
    }
    lappend slice_arrivals $arrival
  }
  if {[llength $slice_arrivals] != [llength $instances]} {
    incr misses
    puts [format "%-16s %-14s %8d %10s %10s %10s %10s  %s" $corner "slice pins" [llength $slice_arrivals] - - - - FAIL]
  } else {
    set low  [tcl::mathfunc::min {*}$slice_arrivals]
    set high [tcl::mathfunc::max {*}$slice_arrivals]
    set ok [expr {$high - $low <= $slice_skew_limit}]
    if {!$ok} { incr misses }
    puts [format "%-16s %-14s %8d %10.3f %10.3f %10.3f %10s  %s" $corner "slice pins" [llength $slice_arrivals] \
      $low $high [expr {$high - $low}] "<= $slice_skew_limit" [expr {$ok ? "pass" : "FAIL"}]]
  }
}

# -- Clock slew ----------------------------------------------------------------

puts ""
puts [format "%-6s %-16s %8s %10s %10s %6s  %s" mode corner pins "worst (ns)" limit over result]
puts [string repeat - 98]
foreach {- mode corner pins worst limit pin over unreached} [regexp -all -inline -line {^TREE_SLEW (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\d+) (\d+)$} $text] {
  if {$limit eq "none"} {
    set result "reported (no -clock_path limit)"
  } else {
    set result [expr {$over ? "FAIL" : "pass"}]
    if {$over} { incr misses }
  }
  # A register clock pin that the walk missed would leave its slew unread.
  if {$unreached} {
    set result "FAIL ($unreached register clock pins not reached)"
    incr misses
  }
  puts [format "%-6s %-16s %8d %10.3f %10s %6d  %s" $mode $corner $pins $worst $limit $over $result]
  if {$over} { puts "    worst at $pin" }
}
puts [string repeat - 98]
puts "read: [join $inputs {, }]"
puts "not checked: register skew and insertion delay against a bound, since the specification states none; logs in $work"
if {$misses || $broken} {
  puts "check_clock_tree: FAIL, [expr {$misses + $broken}] items missed or not measured"
  exit 1
}
puts "check_clock_tree: PASS"
exit 0
