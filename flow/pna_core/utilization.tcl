# ----------------------------------------------------------------------------
# utilization.tcl : regional utilization of the spine and channels
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
set stage $::env(STAGE)
load_top_stage $stage

set block [ord::get_db_block]

# -- Regions -------------------------------------------------------------------

# The spine in thirds from north to south, the middle third also in west
# and east halves, and the two channels.
lassign [spine_box] x0 y0 x1 y1
set third_y [expr {($y1 - $y0) / 3.0}]
set half_x  [expr {($x0 + $x1) / 2.0}]
set middle_y0 [expr {$y0 + $third_y}]
set middle_y1 [expr {$y0 + 2 * $third_y}]
set regions [list \
  "spine north"         [list $x0 $middle_y1 $x1 $y1] \
  "spine middle"        [list $x0 $middle_y0 $x1 $middle_y1] \
  "spine south"         [list $x0 $y0 $x1 $middle_y0] \
  "middle west"         [list $x0 $middle_y0 $half_x $middle_y1] \
  "middle east"         [list $half_x $middle_y0 $x1 $middle_y1]]
dict for {side box} [channel_boxes] {
  lappend regions "$side channel" $box
}

# -- Area inside each region ---------------------------------------------------

# Utilization is the area of cells and SRAMs inside a region over the
# region's area. Slices lie outside every region.
proc inside {box region} {
  lassign $box bx0 by0 bx1 by1
  lassign $region rx0 ry0 rx1 ry1
  set width  [expr {min($bx1, $rx1) - max($bx0, $rx0)}]
  set height [expr {min($by1, $ry1) - max($by0, $ry0)}]
  if {$width <= 0 || $height <= 0} { return 0.0 }
  expr {$width * $height}
}

set boxes {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  if {[[$inst getMaster] getName] eq $slice_master} continue
  lappend boxes [box_microns [$inst getBBox]]
}

set report [open $stage_dir/reports/utilization.txt w]
set over {}
foreach {name region} $regions {
  set used 0.0
  foreach box $boxes { set used [expr {$used + [inside $box $region]}] }
  lassign $region rx0 ry0 rx1 ry1
  set share [expr {$used / (($rx1 - $rx0) * ($ry1 - $ry0))}]
  set line [format "%-16s %8.1f x %7.1f um  %5.1f%%" $name [expr {$rx1 - $rx0}] [expr {$ry1 - $ry0}] [expr {100 * $share}]]
  puts $line
  puts $report $line
  if {[string match "spine*" $name] || [string match "middle*" $name]} {
    if {$share > $spine_limit} { lappend over $name }
  }
}
close $report

if {[llength $over]} {
  fail "over [expr {round(100 * $spine_limit)}]% utilized: [join $over {, }]"
}
