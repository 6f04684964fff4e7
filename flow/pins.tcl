# ----------------------------------------------------------------------------
# pins.tcl : port placement by interface group
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage 2_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_group {patterns low high} {
  global grouped
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  set_io_pin_constraint -pin_names $names -region [format "right:%.2f-%.2f" $low $high]
  lappend grouped {*}$names
}

set grouped {}
source flow/$design/pins.tcl

# -- Every port in a group -----------------------------------------------------

foreach port [get_ports *] {
  if {[get_full_name $port] ni $grouped} { fail "port [get_full_name $port] has no group" }
}

place_pins -hor_layers $pin_layer -ver_layers Metal2

save_stage 3_pins
