# ----------------------------------------------------------------------------
# views.tcl : abstract and timing view of one corner
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/view_files.tcl
set corner $::env(CORNER)
set views  $stage_dir/views

# VIEW_DIR takes the timing view and abstract elsewhere. The parasitics stay
# those of the views folder.
set view_dir $views
if {[info exists ::env(VIEW_DIR)]} { set view_dir $::env(VIEW_DIR) }
file mkdir $view_dir

# -- Constraints without driving cells -----------------------------------------

# A driving cell on the clock port would be counted into every arc of the
# view, and the top drives the port itself. The func constraints are copied
# with the files they source, less their set_driving_cell lines.
proc inline_sdc {path} {
  set text ""
  foreach line [split [read [set file [open $path]]] \n] {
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

set view_sdc $stage_dir/${design}_[file tail $view_dir]_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file [inline_sdc $signoff_sdc]
close $file

# -- Design of this corner alone -----------------------------------------------

# The cells are timed by the sign-off's libraries and the wires by this
# corner's parasitics.
read_view_libraries $corner
read_db $stage_dir/final.odb
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1
read_constraints $view_sdc

# -- Timing view ---------------------------------------------------------------

# The setup and hold checks of the view carry the 5% on-chip variation of the
# constraints, but its clock-to-output arcs carry none. The top's timing
# derates those arcs itself, as it does every cell.
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
stamp_view $view_dir/${design}_$corner.lib flow/views.tcl "timing view of $design, $corner corner"

# -- Abstract ------------------------------------------------------------------

# The abstract does not depend on the corner, so the slow run writes it. Each
# used layer is closed over the whole block, and the supply pins are the
# TopMetal1 straps of the grid.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  stamp_view $view_dir/$design.lef flow/views.tcl "abstract of $design"
}
