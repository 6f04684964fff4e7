# ----------------------------------------------------------------------------
# pins.tcl : pna_core port groups at the two channels
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
load_top_stage 2_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every top wire reaches the spine through a channel, so each edge's ports
# sit at its channel and may spread pin_reach beyond it into the margin,
# where they turn to the channel mouth. The clocks take the middle.

proc edge_group {edge patterns low high} {
  global grouped
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $low $high]
  lappend grouped {*}$names
}

set grouped {}
set core    [$block getCoreArea]
set middle  [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set lower   {}
set upper   {}
foreach slice [instances_of $slice_master] {
  set box [$slice getBBox]
  if {[$box yMin] < [$core yMin] + 1} {
    lappend lower [expr {double([$box yMax]) / $dbu}]
  } else {
    lappend upper [expr {double([$box yMin]) / $dbu}]
  }
}
set channel_low  [expr {[tcl::mathfunc::max {*}$lower] - $pin_reach}]
set channel_high [expr {[tcl::mathfunc::min {*}$upper] + $pin_reach}]

# -- Clock port ----------------------------------------------------------------

# clk gets a fixed Metal5 pin as wide as the trunk, on the Metal5 track
# nearest the middle, so that the trunk leaves it straight at its own width.
# The other west pins keep clock_clearance from it.
set tech        [ord::get_db_tech]
set clock_layer [$tech findLayer $trunk_layer]
set pin_width   [expr {$trunk_factor * double([$clock_layer getWidth]) / $dbu}]
set tracks      [[$block findTrackGrid $clock_layer] getGridY]
set clock_y     [lindex $tracks 0]
foreach track $tracks {
  if {abs($track / double($dbu) - $middle) < abs($clock_y / double($dbu) - $middle)} { set clock_y $track }
}
set clock_y [expr {double($clock_y) / $dbu}]
place_pin -pin_name clk -layer $trunk_layer -location [list [expr {$clock_pin_length / 2.0}] $clock_y] \
  -pin_size [list $clock_pin_length $pin_width]
lappend grouped clk
set clock_low  [expr {$clock_y - $clock_clearance}]
set clock_high [expr {$clock_y + $clock_clearance}]

# -- West edge -----------------------------------------------------------------

edge_group left  {rst_n}                               $clock_high [expr {$clock_high + 3.0}]

# Channel A of the sample stream below the clock pin, channel B above it.
set channel_a {smp_valid}
set channel_b {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend channel_a "smp_data\[$bit\]"
  lappend channel_b "smp_data\[[expr {$bit + 32}]\]"
}
edge_group left  $channel_a                            $channel_low           $clock_low
edge_group left  $channel_b                            [expr {$clock_high + 3.0}] $channel_high

# -- East edge -----------------------------------------------------------------

edge_group right {pclk presetn}                        [expr {$middle - 2.0}] [expr {$middle + 2.0}]
edge_group right {apb_*}                               [expr {$middle + 2.0}] $channel_high
edge_group right {irq status[*] test_mode scan_*}      $channel_low           [expr {$middle - 2.0}]

# -- Every port in a group -----------------------------------------------------

foreach port [get_ports *] {
  if {[get_full_name $port] ni $grouped} { fail "port [get_full_name $port] has no group" }
}

place_pins -hor_layers $pin_layer -ver_layers Metal2 -exclude [format "left:%.2f-%.2f" $clock_low $clock_high]

save_stage 3_pins
