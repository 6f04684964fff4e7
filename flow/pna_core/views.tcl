# ----------------------------------------------------------------------------
# views.tcl : pna_core abstract and timing view of one corner
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
source flow/view_files.tcl
set corner $::env(CORNER)
set views  $stage_dir/views
file mkdir $views

# -- Constraints without driving cells -----------------------------------------

# A driving cell on the clock port would be counted into every arc of the
# view, and the chip drives the ports itself. The func constraints are
# copied with the files they source, less their set_driving_cell lines.
proc inline_sdc {path} {
  set text ""
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
      append text [inline_sdc $included]
      continue
    }
    append text $line \n
  }
  close $file
  return $text
}

set view_sdc $stage_dir/${design}_view_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file [inline_sdc $signoff_sdc]
close $file

# -- Design of this corner alone -----------------------------------------------

# The cells are timed by the sign-off's libraries, and the slices stand in by
# their own view of this corner. The parasitics are read ahead of the
# constraints, so that the port budgets count from the mean clock arrival
# over the routed wires.
read_view_libraries $corner
read_db $stage_dir/final.odb
read_slice_views $corner
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1
read_constraints $view_sdc
unused_inputs

# -- Exceptions at the ports ---------------------------------------------------

# The timing view leaves out every exception that ends at a clock, which at
# the top are only the clk and pclk crossings. None of them may start or
# end at a port, or the view would be too tight there.
set limit 100000
foreach {launch capture} {clk pclk pclk clk} {
  set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                   -path_delay min_max -group_path_count $limit -endpoint_path_count 1]
  if {[llength $path_ends] >= $limit} { fail "more than $limit crossing paths from $launch to $capture" }
  foreach path_end $path_ends {
    foreach side {startpoint endpoint} {
      set pin [get_property $path_end $side]
      if {[$pin is_top_level_port]} { fail "$launch to $capture crossing at port [get_full_name $pin]" }
    }
  }
  puts "$launch to $capture: [llength $path_ends] crossing paths, none at a port"
}

# -- Timing view ---------------------------------------------------------------

# As in the slice's view, the clock-to-output arcs carry no on-chip variation,
# which the chip's timing adds.
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
stamp_view $views/${design}_$corner.lib flow/pna_core/views.tcl "timing view of $design, $corner corner"

# -- Abstract ------------------------------------------------------------------

# The abstract does not depend on the corner, so the slow run writes it.
# Every used layer is closed over the whole die, and the supply pins are the
# six TopMetal2 taps of each rail.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  stamp_view $views/$design.lef flow/pna_core/views.tcl "abstract of $design"
}
