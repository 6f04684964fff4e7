# ----------------------------------------------------------------------------
# floorplan.tcl : square pna_core outline from the slice abstract
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
load_top_netlist $::env(NETLIST)

set db    [ord::get_db]
set block [ord::get_db_block]

# -- Sizes by query ------------------------------------------------------------

set slice [$db findMaster $slice_master]
if {$slice eq "NULL"} { fail "no $slice_master master" }
set slice_count [llength [instances_of $slice_master]]
if {$slice_count != 4} { fail "expected four slices, found $slice_count" }
set slice_width  [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]

foreach lib [$db getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} { set site $found }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# -- Outline -------------------------------------------------------------------

# The core height is two slices and the channel between them. The width is
# the same, rounded up to whole sites, so the spine is what the two slice
# columns leave.
set channel     [expr {$channel_rows * $row_height}]
set core_height [expr {2 * $slice_height + $channel}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set channel     [expr {$core_height - 2 * $slice_height}]
if {$channel > 40.0} { fail [format "channel of %.2f um is over 40 um" $channel] }
# The die is square and the core corner must sit on the row and site grid
# counted from the die origin, so the side steps until both margins fit.
set dbu_row     [dbu $row_height]
set dbu_site    [dbu $site_width]
set dbu_height  [dbu $core_height]
set die_side    [expr {[dbu $core_height] + 2 * [dbu $core_margin]}]
while {(($die_side - $dbu_height) / 2) % $dbu_row || ($die_side - $dbu_height) % (2 * $dbu_row) || $die_side % $dbu_site} {
  incr die_side
}
set margin_y    [microns [expr {($die_side - $dbu_height) / 2}]]
set margin_x    [microns [expr {(($die_side - $dbu_height) / 2 / $dbu_site) * $dbu_site}]]
set die_side    [microns $die_side]
set core_width  [expr {$die_side - 2 * $margin_x}]
set spine       [expr {$core_width - 2 * $slice_width}]

set report [open $stage_dir/reports/floorplan.txt w]
foreach {label value} [list \
    "slice outline"  [format "%.2f x %.2f um" $slice_width $slice_height] \
    "channel"        [format "%.2f um (%d rows)" $channel [expr {round($channel / $row_height)}]] \
    "core outline"   [format "%.2f x %.2f um" $core_width $core_height] \
    "spine"          [format "%.2f um" $spine] \
    "die outline"    [format "%.2f x %.2f um" [expr {$core_width + 2 * $margin_x}] $die_side] \
    "core margins"   [format "%.2f um east and west, %.2f um north and south" $margin_x $margin_y]] {
  set line [format "%-14s %s" $label $value]
  puts $line
  puts $report $line
}
close $report

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] $die_side] \
  -core_area [list $margin_x $margin_y \
                   [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# -- Tracks --------------------------------------------------------------------

# The kit's default tracks miss the cell pin grid, so Metal1 to Metal5 use the
# cell grid of 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

save_stage 1_floorplan
