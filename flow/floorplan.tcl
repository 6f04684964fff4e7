# ----------------------------------------------------------------------------
# floorplan.tcl : outline, rows and tracks from the netlist
# ----------------------------------------------------------------------------

source flow/common.tcl
load_netlist $::env(NETLIST)

set block [ord::get_db_block]
set db    [ord::get_db]

# -- Areas by query ------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set twin [$db findMaster [dict get $scan_twins $name]]
    set scan_area [expr {$scan_area + [master_area $twin] - $area}]
    incr flop_count
  }
}

set placed_area [expr {($cell_area + $scan_area) * (1.0 + $tree_allowance)}]
set core_area   [expr {($placed_area + $macro_area) / $utilization}]

# -- Outline -------------------------------------------------------------------

foreach lib [$db getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} { set site $found }
}
set dbu         [$block getDbUnitsPerMicron]
set site_width  [expr {double([$site getWidth])  / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set core_width  [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {$core_width * $aspect_ratio}]
set core_width  [expr {ceil($core_width  / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# A level whose settings fix the core takes it as given.
if {[info exists core_size]} {
  lassign $core_size core_width core_height
  set core_area [expr {$core_width * $core_height}]
  set utilization [expr {($placed_area + $macro_area) / $core_area}]
}
set die_width   [expr {$core_width  + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

puts [format "cell area       %10.0f um2 (%d flops)" $cell_area $flop_count]
puts [format "scan allowance  %10.0f um2" $scan_area]
puts [format "tree allowance  %10.0f um2" [expr {$placed_area - $cell_area - $scan_area}]]
puts [format "macro area      %10.0f um2" $macro_area]
puts [format "core area       %10.0f um2 at %.0f%%" [expr {$core_width * $core_height}] [expr {100 * $utilization}]]
puts [format "core outline    %10.2f x %.2f um" $core_width $core_height]
puts [format "die outline     %10.2f x %.2f um" $die_width $die_height]

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# -- Tracks --------------------------------------------------------------------

# The kit's default tracks miss the cell pin grid, so Metal1 to Metal5 use the
# cell grid of 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

save_stage 1_floorplan
