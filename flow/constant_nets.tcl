# ----------------------------------------------------------------------------
# constant_nets.tcl : tie cells regrouped beside their loads
# ----------------------------------------------------------------------------

set tie_masters {0 sg13g2_tielo 1 sg13g2_tiehi}
set tie_outputs {0 L_LO 1 L_HI}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# -- Loads behind a tie --------------------------------------------------------

# Timing-driven placement buffers a large tie net like any other, with
# inverters among the buffers. The walk passes through both, keeps the value
# that reaches each load, and collects the cells that it passes.
proc tied_loads {tie value} {
  set loads   {}
  set passed  {}
  set nets    {}
  set pending [list [list [[signal_output $tie] getNet] $value]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net level
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { fail "constant net [$net getName] reaches a port" }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
        lappend passed $inst
        lappend pending [list [[signal_output $inst] getNet] [expr {$kind eq "inv" ? !$level : $level}]]
      } else {
        lappend loads [list $iterm $level]
      }
    }
  }
  list $loads $passed $nets
}

# -- Regrouping ----------------------------------------------------------------

# Every tie cell but the spares' is taken out with the buffers behind it. The
# loads are then grouped by value into square bins, at most max_fanout to a
# group, and each group gets a tie cell at the centre of its loads' bounding
# box. The new nets are kept from timing repair.
proc regroup_ties {bin max_fanout} {
  global tie_masters tie_outputs
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set ties {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [dict values $tie_masters] || [string match spare_* [$inst getName]]} continue
    lappend ties $inst
  }

  set groups   [dict create]
  set old_ties [llength $ties]
  set buffers  0
  foreach tie $ties {
    set value [expr {[[$tie getMaster] getName] eq [dict get $tie_masters 1]}]
    lassign [tied_loads $tie $value] loads passed nets
    foreach load $loads {
      lassign $load iterm level
      lassign [$iterm getAvgXY] found x y
      if {!$found} { fail "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
      set key [list $level [expr {int(floor($x / ($bin * $dbu)))}] [expr {int(floor($y / ($bin * $dbu)))}]]
      dict lappend groups $key [list $iterm $x $y]
      $iterm disconnect
    }
    foreach inst $passed { odb::dbInst_destroy $inst }
    odb::dbInst_destroy $tie
    foreach net [lsort -unique $nets] { odb::dbNet_destroy $net }
    incr buffers [llength $passed]
  }

  set count 0
  set pins  0
  foreach key [lsort [dict keys $groups]] {
    set level   [lindex $key 0]
    set members [lsort -integer -index 1 [lsort -integer -index 2 [dict get $groups $key]]]
    for {set first 0} {$first < [llength $members]} {incr first $max_fanout} {
      set group [lrange $members $first [expr {$first + $max_fanout - 1}]]
      set xs [lmap member $group { lindex $member 1 }]
      set ys [lmap member $group { lindex $member 2 }]
      set master [[ord::get_db] findMaster [dict get $tie_masters $level]]
      set name   [format "tie_%s_%d" [expr {$level ? "hi" : "lo"}] $count]
      set tie    [odb::dbInst_create $block $master $name]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$master getWidth] / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$master getHeight] / 2}]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [dict get $tie_outputs $level]] connect $net
      foreach member $group { [lindex $member 0] connect $net }
      $net setDoNotTouch 1
      $tie setDoNotTouch 1
      incr count
      incr pins [llength $group]
    }
  }
  puts [format "constant nets: %d tie cells and %d buffers replaced by %d tie cells for %d pins" \
    $old_ties $buffers $count $pins]
}
