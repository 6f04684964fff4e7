# ----------------------------------------------------------------------------
# pins.tcl : pna_core pins at their release 1.0 places
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
load_top_stage 2_macros

# -- Pin table -----------------------------------------------------------------

# Release 1.0 placed each edge's ports at its channel and the clocks in the
# middle, by groups from the netlist. A new netlist would reorder them, so the
# pins now keep release 1.0's places from the table, which chip integration
# has already routed to.
set table [open flow/pna_core/pins.csv]
set pins  [dict create]
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string match pin,* $line]} continue
  set fields [split $line ,]
  if {[llength $fields] != 6} { fail "unreadable line in flow/pna_core/pins.csv: $line" }
  dict set pins [lindex $fields 0] [lrange $fields 1 end]
}
close $table

# -- Pins ----------------------------------------------------------------------

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $pins $name]} { fail "port $name has no place in flow/pna_core/pins.csv" }
  lassign [dict get $pins $name] layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict unset pins $name
}
if {[dict size $pins]} { fail "pins.csv names pins that the netlist lacks: [dict keys $pins]" }

save_stage 3_pins
