# ----------------------------------------------------------------------------
# sdc.tcl : stand-alone constraints of one mode for the hand-off
# ----------------------------------------------------------------------------

source flow/common.tcl
set mode    $::env(MODE)
set views   $stage_dir/views
set corners {slow typ fast}

# -- Final design at every corner ----------------------------------------------

read_libraries $corners
read_db $stage_dir/final.odb
if {$design eq "pna_core"} {
  source flow/pna_core/top.tcl
  read_slice_views $corners
}
foreach corner $corners {
  read_spef -corner $corner $views/${design}_$corner.spef
}

# -- Constraints of the mode ---------------------------------------------------

# With the tree built and the parasitics read, each port budget names the
# register nearest the mean clock arrival at all three corners, and the
# written file keeps that register as its -reference_pin.
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

set written $stage_dir/${design}_$mode.written.sdc
write_sdc $written

# The router's end check lists the top's two ignored address inputs as
# unconstrained behind the tree, so they get the flow's own budget, after
# the file is written.
if {$design eq "pna_core"} { unused_inputs }

# -- Stand-alone file ----------------------------------------------------------

# write_sdc names the slow library in every set_driving_cell, which a session
# with another corner loaded cannot find, so the cell is left to be found in
# whichever library is loaded.
set input  [open $written r]
set output [open $views/${design}_$mode.sdc.part w]
set drivers 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*source\M} $line]} { fail "written constraints source a file: $line" }
  if {[regsub {^(set_driving_cell) -library \S+} $line {\1} line]} { incr drivers }
  puts $output $line
}
close $input
close $output
if {!$drivers} { fail "no set_driving_cell in the written $mode constraints" }
file rename -force $views/${design}_$mode.sdc.part $views/${design}_$mode.sdc
puts "$mode constraints: $views/${design}_$mode.sdc, $drivers driving cells"
