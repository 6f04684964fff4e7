# ----------------------------------------------------------------------------
# eco1.tcl : ECO 1 in metal, from spare cells
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
source flow/spare_cells.tcl
set ::clock_tree_built 1

# -- Released top ----------------------------------------------------------------

# The routed and filled top of release 1.1, as make builds it, with the
# slices by their hand-off views. Its fill and decap cells stay where they
# are. The ECO starts ahead of the final stage, which then draws the clock
# pin and drops the clock keep-out exactly as it did for release 1.1.
set base_dir $::env(BASE_DIR)
read_libraries {slow fast}
read_db $base_dir/14_fill.odb
read_slice_views {slow fast}
read_constraints $signoff_sdc
unused_inputs
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set log   [open $stage_dir/reports/eco1_changes.txt w]

proc note {text} {
  global log
  puts $text
  puts $log $text
}

# -- Queries -------------------------------------------------------------------

# Registers by their RTL names, which synthesis and the flow keep.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_ctrl_core\.[^$]+)\$_DFF} $name -> register]} {
    dict set registers $register $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} { fail "no register $name in the released top" }
  dict get $registers $name
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  fail "net [$net getName] has no cell driver"
}

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

# The net that a chain of buffers repeats.
proc source_net {net} {
  while {1} {
    set iterm [driver_or_null $net]
    if {$iterm eq "NULL" || ![string match sg13g2_buf_* [master_of $iterm]]} { return $net }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
}

proc driver_or_null {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  return $inputs
}

proc location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list $x $y
}

# -- Spare cells ---------------------------------------------------------------

# A spare is free while every input sits on a tie net of its island and its
# output drives nothing.
set pin_names {
  nand2 {A B Y}  nor2 {A B Y}  inv {A Y}  xor2 {A B X}
  a21oi {A1 A2 B1 Y}  o21ai {A1 A2 B1 Y}  mux2 {A0 A1 S X}  buf {A X}
}

set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> island kind copy]} continue
  if {![dict exists $pin_names $kind]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set free 0 }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_tie*_net [$net getName]]} { set free 0 }
    }
  }
  if {$free} { lappend free_spares [list $inst $island $kind] }
}
note "free spare gates before ECO 1: [llength $free_spares]"

set touched [dict create]
set dead    {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

# Takes the free spare of a kind nearest to the centroid of the drivers and
# loads that it will join, connects the named inputs and gives its output a
# new net. Inputs not named stay on their tie.
set used {}
proc nearest_spare {kind x y {island ""}} {
  global free_spares
  set best ""
  set best_gap 0
  foreach entry $free_spares {
    lassign $entry inst spare_island spare_kind
    if {$spare_kind ne $kind || ($island ne "" && $spare_island ne $island)} continue
    lassign [$inst getLocation] sx sy
    set gap [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $gap < $best_gap} { set best $entry; set best_gap $gap }
  }
  list $best $best_gap
}

proc centroid {nets loads} {
  set points [lmap iterm $loads {location $iterm}]
  foreach net $nets {
    set source [driver_or_null $net]
    if {$source ne "NULL"} { lappend points [location $source] }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  list $x $y
}

proc use_spare {kind name connections purpose {loads {}} {island ""} {point ""}} {
  global free_spares pin_names block used
  if {$point eq ""} { set point [centroid [dict values $connections] $loads] }
  lassign $point x y
  lassign [nearest_spare $kind $x $y $island] best gap
  if {$best eq ""} { fail "no free spare $kind left for $name" }
  set free_spares [lsearch -all -inline -not -exact $free_spares $best]
  lassign $best inst island

  $inst setDoNotTouch 0
  dict for {pin net} $connections {
    set iterm [$inst findITerm $pin]
    set tie   [$iterm getNet]
    touch $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    touch $net
    if {![release_net $tie]} { $tie setDoNotTouch 1 }
  }
  set output [odb::dbNet_create $block eco1_$name]
  [$inst findITerm [lindex [dict get $pin_names $kind] end]] connect $output
  touch $output
  $inst setDoNotTouch 1
  odb::dbStringProperty_create $inst eco_use "ECO 1 $purpose"

  lappend used [list [$inst getName] $island $kind $purpose [format %.0f [expr {$gap / 1000.0}]]]
  return $output
}

# A net left with its driver alone goes, and the driver stays in place
# without a load.
proc release_net {net} {
  global touched dead block
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} { return 0 }

  # A tie keeps a load, taken from a tie of the same level in its island
  # that has two or more, so that no tie cell is left unconnected.
  if {[regexp {^(spare_\d+)_(tielo|tiehi)_\d+_net$} [$net getName] -> island level]} {
    foreach sibling [$block getNets] {
      if {$sibling eq $net || ![string match ${island}_${level}_*_net [$sibling getName]]} continue
      set loads [lmap iterm [$sibling getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] < 2} continue
      set load [lindex $loads end]
      set inst [$load getInst]
      $inst setDoNotTouch 0
      $sibling setDoNotTouch 0
      $net setDoNotTouch 0
      $load disconnect
      $load connect $net
      $inst setDoNotTouch 1
      $sibling setDoNotTouch 1
      $net setDoNotTouch 1
      touch $sibling
      touch $net
      return 0
    }
  }

  set source [lindex [$net getITerms] 0]
  lappend dead "[[$source getInst] getName] ([master_of $source])"
  dict unset touched [$net getName]
  set inst [$source getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $source disconnect
  odb::dbNet_destroy $net
  $inst setDoNotTouch $held
  return 1
}

# Moves one input pin to a new driving net.
proc move_load {iterm net} {
  global touched dead
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  touch $old
  release_net $old
}

# -- Incremental route ---------------------------------------------------------

# The global router follows every change from here on, with the flow's own
# capacity settings.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# -- Patch: CLEAR also clears IRQ_STATUS ---------------------------------------

# Each bit's next state is (irq_status & ~cleared) | event, built as an a21o
# whose ~cleared input is a two-input NAND of the IRQ write decode and the
# write data bit. That input must also fall with a CLEAR. The CLEAR is the
# functional input of the ctl_clear register, which takes the CLEAR write in
# the same cycle, and the gate that drives it also gives its inverse.
set clear_net [pin_net [register u_ctrl_core.ctl_clear] D]
set clear_inv [driver $clear_net]
if {![string match sg13g2_inv_* [master_of $clear_inv]]} {
  fail "the CLEAR term is driven by [master_of $clear_inv], not by an inverter"
}
set clear_n [[[$clear_inv getInst] findITerm A] getNet]
note "clear term: [$clear_net getName] (D of u_ctrl_core.ctl_clear), inverse [$clear_n getName]"

set terms {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop  [register "u_ctrl_core.irq_status\[$bit\]"]
  set data  [pin_net [register "u_ctrl_core.write_data\[$bit\]"] Q]
  set merge [driver [pin_net $flop D]]
  if {![string match sg13g2_a21o_* [master_of $merge]]} {
    fail "irq_status\[$bit\] is not fed by an a21o but by [master_of $merge]"
  }

  set found ""
  foreach iterm [input_iterms [$merge getInst]] {
    if {[[$iterm getMTerm] getName] ni {A1 A2}} continue
    set source [driver_or_null [$iterm getNet]]
    if {$source eq "NULL" || ![string match sg13g2_nand2_* [master_of $source]]} continue
    set nand_inputs [lmap input [input_iterms [$source getInst]] {$input getNet}]
    if {$data ni [lmap net $nand_inputs {source_net $net}]} continue
    set found [list $bit $merge $iterm $nand_inputs [$source getInst]]
  }
  if {$found eq ""} { fail "no write clear term found for irq_status\[$bit\]" }
  lappend terms $found
}

# The CLEAR's inverse already drives six loads, and the cell library allows
# eight. Each of the two islands nearest the eight a21o gates takes it once,
# through the island's buffer, and builds four bits from it: a mux whose
# other input stays on its tie-low, and three NANDs, each with an inverter.
# An a21oi or o21ai with one input left on its tie-low is a NAND, and a NOR
# with one input so left is an inverter.
set nand_kinds     {nand2 a21oi o21ai}
set inverter_kinds {inv nor2}
set nand_pins      {nand2 {A B} a21oi {A1 A2} o21ai {A1 B1}}
set inverter_pins  {inv A nor2 A}

proc island_kinds {island} {
  global free_spares
  lmap entry $free_spares {expr {[lindex $entry 1] eq $island ? [lindex $entry 2] : [continue]}}
}

proc count_kinds {kinds wanted} {
  set count 0
  foreach kind $wanted { incr count [llength [lsearch -all $kinds $kind]] }
  return $count
}

lassign [centroid {} [lmap found $terms {lindex $found 2}]] x y
set island_gap {}
foreach entry $free_spares {
  lassign $entry inst island kind
  if {[dict exists $island_gap $island]} continue
  set kinds [island_kinds $island]
  if {"buf" ni $kinds || "mux2" ni $kinds || [count_kinds $kinds $nand_kinds] < 3 ||
      [count_kinds $kinds $inverter_kinds] < 3} continue
  lassign [$inst getLocation] ix iy
  dict set island_gap $island [expr {hypot($ix - $x, $iy - $y)}]
}
set islands [lrange [lsort -real -stride 2 -index 1 $island_gap] 0 3]
if {[llength $islands] < 4} { fail "fewer than two whole islands are left for the IRQ_STATUS clear" }
set islands [list [lindex $islands 0] [lindex $islands 2]]
note "IRQ_STATUS clear built in islands [join $islands { and }]"

set slots {}
foreach island $islands {
  lappend slots [list $island mux2]
  set kinds [island_kinds $island]
  set taken 0
  foreach kind $nand_kinds {
    foreach copy [lsearch -all $kinds $kind] {
      if {$taken < 3} { lappend slots [list $island $kind]; incr taken }
    }
  }
}

set local_clear_n {}
proc island_clear_n {island} {
  global local_clear_n clear_n
  if {![dict exists $local_clear_n $island]} {
    dict set local_clear_n $island [use_spare buf clear_n_$island [dict create A $clear_n] \
      "CLEAR inverse for island $island" {} $island]
  }
  dict get $local_clear_n $island
}

# Each bit takes the nearest slot left.
foreach found $terms {
  lassign $found bit merge load nand_inputs nand
  set cleared_net [$load getNet]
  lassign [location $load] lx ly
  set best ""
  set index 0
  foreach slot $slots {
    lassign $slot island kind
    set spare [lindex [nearest_spare $kind $lx $ly $island] 0]
    lassign [[lindex $spare 0] getLocation] sx sy
    set gap [expr {hypot($sx - $lx, $sy - $ly)}]
    if {$best eq "" || $gap < $best_gap} { set best $index; set best_gap $gap }
    incr index
  }
  if {$best eq ""} { fail "no slot left for the clear term of irq_status\[$bit\]" }
  lassign [lindex $slots $best] island kind
  set slots [lreplace $slots $best $best]

  set purpose "irq_status\[$bit\] clear term"
  set local [island_clear_n $island]
  if {$kind eq "mux2"} {
    set term [use_spare mux2 irq_clear_$bit [dict create A1 $cleared_net S $local] $purpose [list $load] $island]
  } else {
    lassign [dict get $nand_pins $kind] first second
    set held [use_spare $kind irq_held_$bit [dict create $first $cleared_net $second $local] $purpose [list $load] $island]
    set inverter [lindex [lmap kind_left $inverter_kinds {
      expr {$kind_left in [island_kinds $island] ? $kind_left : [continue]}}] 0]
    if {$inverter eq ""} { fail "island $island has no inverter left for irq_status\[$bit\]" }
    set term [use_spare $inverter irq_clear_$bit [dict create [dict get $inverter_pins $inverter] $held] \
      $purpose [list $load] $island]
    set kind "$kind and $inverter"
  }
  note [format "irq_status\[%d\]: %s/%s took %s by %s in island %s (was %s of %s)" $bit \
    [[$merge getInst] getName] [[$load getMTerm] getName] [$term getName] $kind $island \
    [$cleared_net getName] [$nand getName]]
  move_load $load $term
}

# -- Patch: ID reads 0x504E4102 ------------------------------------------------

# Bits 1:0 of the ID turn from 01 to 10, so both read data bits are inverted
# whenever the ID is the word loaded. The word loaded by the response clock
# is the ID when the address is zero, the request is a read and the state
# is DECODE. Under that clock's enable the state is DECODE or REPLY, so
# state bit 1 low stands for DECODE.
set zero_inputs [list [pin_net [register "u_ctrl_core.state\[1\]"] Q] [pin_net [register u_ctrl_core.write] Q]]
for {set bit 2} {$bit < 16} {incr bit} {
  lappend zero_inputs [pin_net [register "u_ctrl_core.address\[$bit\]"] Q]
}

# Sixteen inputs to one select: NOR, NAND, NOR and NAND levels.
set level {}
set index 0
foreach {first second} $zero_inputs {
  lappend level [use_spare nor2 id_zero_[incr index] [dict create A $first B $second] "ID select, level 1"]
}
set index 0
set kinds {nand2 nor2 nand2}
foreach kind $kinds depth {2 3 4} {
  set next {}
  foreach {first second} $level {
    lappend next [use_spare $kind id_select_${depth}_[incr index] [dict create A $first B $second] "ID select, level $depth"]
  }
  set level $next
}
set select_n [lindex $level 0]
set select   [use_spare inv id_select [dict create A $select_n] "ID select"]

# The read data path is the longer one, so each bit's XOR stands between
# its data gate and its register, and the select travels to it.
foreach bit {0 1} {
  set flop [register "u_ctrl_core.read_data\[$bit\]"]
  set data [pin_net $flop D]
  set load [$flop findITerm D]
  set flipped [use_spare xor2 id_bit_$bit [dict create A $data B $select] "read_data\[$bit\] ID bit" \
    [list $load] "" [centroid [list $data] [list $load]]]
  note [format "read_data\[%d\]: D took %s (was %s)" $bit [$flipped getName] [$data getName]]
  move_load $load $flipped
}

# -- Wires of the touched nets -------------------------------------------------

# Every net that gained or lost a pin loses its wire and is routed again,
# first globally, then in detail.
foreach {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
set report $stage_dir/reports/eco1_route_drc.rpt
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $report

set violations 0
if {[file exists $report]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $report]]
}
note "router violations: $violations"
if {$violations} { fail "detailed route left $violations violations, see $report" }

# No diode may be added, so a new antenna violation stops the ECO.
set antenna_report $stage_dir/reports/eco1_antennas.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
note "antenna violations: $antenna_nets"
if {$antenna_nets} { fail "$antenna_nets nets break the antenna rule, see $antenna_report" }

# -- Record --------------------------------------------------------------------

note "\nspares used by ECO 1: [llength $used]"
note [format "%-24s %6s %-6s %9s  %s" instance island kind "reach um" purpose]
foreach entry $used {
  lassign $entry name island kind purpose reach
  note [format "%-24s %6s %-6s %9s  %s" $name $island $kind $reach $purpose]
}
note "\ngates left without a load: [llength $dead]"
foreach name $dead { note "  $name" }
note "\nnets touched: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $log "  $name" }
close $log

# The final stage takes the ECO's database under the fill stage's name.
estimate_parasitics -placement
save_stage 14_fill
