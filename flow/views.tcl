# ----------------------------------------------------------------------------
# views.tcl : abstract and timing view of one corner
# ----------------------------------------------------------------------------

source flow/common.tcl
set corner $::env(CORNER)
set views  $stage_dir/views
file mkdir $views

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

set view_sdc $stage_dir/${design}_view.sdc
set file [open $view_sdc w]
puts -nonewline $file [inline_sdc $signoff_sdc]
close $file

# -- Design of this corner alone -----------------------------------------------

set ::clock_tree_built 1
load_stage final $view_sdc $corner
read_spef $views/$design.spef

# -- Timing view ---------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# -- Abstract ------------------------------------------------------------------

# The abstract does not depend on the corner, so the slow run writes it. Each
# used layer is closed over the whole block, and the supply pins are the
# TopMetal1 straps of the grid.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
