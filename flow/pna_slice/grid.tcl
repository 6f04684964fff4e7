# ----------------------------------------------------------------------------
# grid.tcl : pna_slice power grid
# ----------------------------------------------------------------------------

# -- Supply nets ---------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -- Core grid -----------------------------------------------------------------

# Each TopMetal1 strap is a supply pin and carries 6 um x 9.0 mA/um = 54 mA
# under the derated limit, with ten a rail, and a Metal1 rail reaches at most
# 45 um from its strap. For the 15.3 mW that the sign-off power run gives for
# the workload, the worst Metal1 rail segment carries 28% of its derated limit
# at 1.25 times the current. The rails, not the straps, therefore bound the
# slice at about 55 mW.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -spacing [expr {$strap_pitch / 2.0 - $strap_width}]

add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# -- SRAM grids ----------------------------------------------------------------

# VDD! and VSS! are reached in the 38.8 um band along the pin edge. VDDARRAY!
# starts 45.5 um from that edge, so a third strap crosses it just beyond the
# band. The rest of Metal5 over each SRAM stays free for signals.
proc sram_grid {name instances pins_south height} {
  global macro_strap band_strap array_strap strap_layer

  # Strap offsets are centre lines, counted from the pin edge.
  set offsets [dict create VSS 10.0 VDD 27.0 ARRAY 50.0]
  if {!$pins_south} {
    dict for {key value} $offsets { dict set offsets $key [expr {$height - $value}] }
  }
  set vss_offset   [dict get $offsets VSS]
  set vdd_offset   [dict get $offsets VDD]
  set array_offset [dict get $offsets ARRAY]

  define_pdn_grid -name $name -macro -instances $instances -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
  add_pdn_stripe -grid $name -layer $macro_strap -nets VSS -width $band_strap \
    -offset $vss_offset -pitch [expr {2 * $height}]
  add_pdn_stripe -grid $name -layer $macro_strap -nets VDD -width $band_strap \
    -offset $vdd_offset -pitch [expr {2 * $height}]
  add_pdn_stripe -grid $name -layer $macro_strap -nets VDD -width $array_strap \
    -offset $array_offset -pitch [expr {2 * $height}]
  add_pdn_connect -grid $name -layers [list Metal4 $macro_strap]
  add_pdn_connect -grid $name -layers [list $macro_strap $strap_layer]
}

set pins_south {}
set pins_north {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] eq "MX"} {
    lappend pins_north [$inst getName]
  } else {
    lappend pins_south [$inst getName]
  }
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

sram_grid sram_south $pins_south 1 $height
if {[llength $pins_north]} {
  sram_grid sram_north $pins_north 0 $height
}
