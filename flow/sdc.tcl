# ----------------------------------------------------------------------------
# sdc.tcl : stand-alone constraints of one mode for the hand-off
# ----------------------------------------------------------------------------

# OpenSTA runs this script, the timer that the sign-off and check-views use.
# Each port budget is resolved into the register nearest the mean clock
# arrival, and the router's timer can pick another register of a near tie
# (0.1 ps apart in the slice), which the file would then keep.
source flow/common.tcl
source flow/view_files.tcl
set mode    $::env(MODE)
set views   $stage_dir/views
set corners {slow typ fast}

# -- Final netlist at every corner ---------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_libraries $corner] cell_corner sram_corner
  read_liberty -corner $corner $cell_dir/lib/sg13g2_stdcell_$cell_corner.lib
  foreach master $macro_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner.lib
  }
  if {$design eq "pna_core"} {
    read_liberty -corner $corner $slice_views/pna_slice_$corner.lib
  }
}
read_verilog $views/$design.v
link_design $design
foreach corner $corners {
  read_spef -corner $corner $views/${design}_$corner.spef
}

# -- Constraints of the mode ---------------------------------------------------

# With the tree built and the parasitics read, each port budget names the
# register nearest the mean clock arrival at all three corners, and the
# written file keeps that register as its -reference_pin.
set ::clock_tree_built 1
set mode_sdc constraints/${design}_$mode.sdc
if {$mode eq "func"} { set mode_sdc $signoff_sdc }
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

set written $stage_dir/${design}_$mode.written.sdc
write_sdc $written

# -- Stand-alone file ----------------------------------------------------------

# A set_driving_cell that names a library cannot be read in a session with
# another corner loaded, so the cell is left to be found in whichever library
# is loaded. The time stamp of write_sdc goes, so that a rebuilt file is equal.
set input  [open $written r]
set output [open $views/${design}_$mode.sdc.part w]
set drivers 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*source\M} $line]} { fail "written constraints source a file: $line" }
  if {[regexp {^#\s+\w+\s+\w+\s+\d+\s+\d+:\d+:\d+\s+\d+\s*$} $line]} continue
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  if {[regexp {^set_driving_cell\M} $line]} { incr drivers }
  puts $output $line
}
close $input
close $output
if {!$drivers} { fail "no set_driving_cell in the written $mode constraints" }
file rename -force $views/${design}_$mode.sdc.part $views/${design}_$mode.sdc
stamp_view $views/${design}_$mode.sdc flow/sdc.tcl "stand-alone constraints of $design, $mode mode"
puts "$mode constraints: $views/${design}_$mode.sdc, $drivers driving cells"
