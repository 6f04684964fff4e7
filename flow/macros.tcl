# ----------------------------------------------------------------------------
# macros.tcl : macro placement, keep-outs and legality
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -- Helpers -------------------------------------------------------------------

proc core_box {} {
  global dbu
  set core [[ord::get_db_block] getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $dbu}
  }
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Macro edges snap down onto the row and site grid of the core.
proc place_at {inst orientation x y} {
  global dbu site_width row_height
  lassign [core_box] core_x0 core_y0
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-24s %-4s at %8.2f %8.2f" [$inst getName] $orientation $x $y]
}

set row         [lindex [$block getRows] 0]
set site_width  [expr {double([[$row getSite] getWidth])  / $dbu}]
set row_height  [expr {double([[$row getSite] getHeight]) / $dbu}]

# -- Placement -----------------------------------------------------------------

source flow/$design/macros.tcl

# -- Legality ------------------------------------------------------------------

set grid    [[[ord::get_db] getTech] getManufacturingGrid]
set core    [$block getCoreArea]
set placed  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} { fail "$name is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# -- Keep-outs -----------------------------------------------------------------

cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout

save_stage 2_macros
