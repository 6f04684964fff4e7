# ----------------------------------------------------------------------------
# macros.tcl : pna_core slice and SRAM placement
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
load_top_stage 1_floorplan

set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set row        [lindex [$block getRows] 0]
set site_width [microns [[$row getSite] getWidth]]
set row_height [microns [[$row getSite] getHeight]]

proc macro_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Macro edges snap down onto the row and site grid of the core.
proc place_at {inst orientation x y} {
  global core_x0 core_y0 site_width row_height
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "%-24s %-4s at %8.2f %8.2f" [$inst getName] $orientation $x $y]
}

# -- Slices --------------------------------------------------------------------

# One slice at each core corner, every port edge facing the spine. The
# mirrored copies put each accumulator store on the north or south die edge
# and each clock pin beside the die centre.
set corners {
  u_slice0 R0   west north
  u_slice1 MY   east north
  u_slice2 MX   west south
  u_slice3 R180 east south
}
foreach {name orientation side end} $corners {
  set slice [$block findInst $name]
  if {$slice eq "NULL" || [[$slice getMaster] getName] ne $slice_master} {
    fail "$name is not a $slice_master"
  }
  lassign [macro_size $slice] width height
  set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $width}]
  set y [expr {$end eq "south" ? $core_y0 : $core_y1 - $height}]
  place_at $slice $orientation $x $y
}

# -- SRAMs ---------------------------------------------------------------------

# Two bands across the middle of the spine, each faced by two SRAMs. The
# filter band holds the delay stores, the transform band the coefficient
# store and the transform buffer. Each pair turns its pin edges to its band.
set two_port [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set one_port [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $two_port] != 3 || [llength $one_port] != 1} {
  fail "expected three two-port and one single-port 256x32 SRAM"
}
foreach name {u_delay_a u_delay_b u_xform} {
  set sram($name) {}
  foreach inst $two_port {
    if {[string match "$name.*" [$inst getName]]} { set sram($name) $inst }
  }
  if {$sram($name) eq ""} { fail "no SRAM under $name" }
}
set sram(u_coef) [lindex $one_port 0]

set stack {
  u_delay_a R0 band
  u_delay_b MX gap
  u_coef    R0 band
  u_xform   MX end
}
set stack_height 0.0
foreach {name orientation after} $stack {
  lassign [macro_size $sram($name)] width height
  set stack_height [expr {$stack_height + $height}]
  if {$after eq "band"} { set stack_height [expr {$stack_height + $sram_band}] }
  if {$after eq "gap"}  { set stack_height [expr {$stack_height + $sram_gap}] }
}

set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set top      [expr {($core_y0 + $core_y1 + $stack_height) / 2.0}]
foreach {name orientation after} $stack {
  lassign [macro_size $sram($name)] width height
  set top [expr {$top - $height}]
  place_at $sram($name) $orientation [expr {$centre_x - $width / 2.0}] $top
  if {$after eq "band"} { set top [expr {$top - $sram_band}] }
  if {$after eq "gap"}  { set top [expr {$top - $sram_gap}] }
}

# -- Legality ------------------------------------------------------------------

set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set core   [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set name [$inst getName]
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
