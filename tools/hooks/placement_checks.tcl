# ----------------------------------------------------------------------------
# placement_checks.tcl : laypnr end checks for each stage before the tree
# ----------------------------------------------------------------------------

# Under --no-guess a stage fails on a constraint that matches nothing, and on
# the end checks named here. Setup, hold and limits wait for the clock tree.
# Open scan inputs leave endpoints untimed from the swap until the stitch, and
# cells touch the rails only once they are legalized.
proc stage_hook {stage} {
  switch -glob $stage {
    4_*     { check_run {clocked} }
    5_*     { check_run {power_grid clocked} }
    6_*     -
    7_*     { check_run {clocked timed} }
    8_*     { check_run {placement power_grid clocked timed} }
    default { check_run {clocked timed} }
  }
}
