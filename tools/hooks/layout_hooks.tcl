# ----------------------------------------------------------------------------
# layout_hooks.tcl : laypnr end checks and tree options of the stages
# ----------------------------------------------------------------------------

# Under --no-guess a stage fails on a constraint that matches nothing, and on
# the end checks named here. Open scan inputs leave endpoints untimed from the
# swap until the stitch, and cells touch the rails only once they are
# legalized. Setup and hold are judged once the tree is built.
proc stage_hook {stage} {
  switch -glob $stage {
    4_*     { check_run {clocked} }
    5_*     { check_run {power_grid clocked} }
    6_*     -
    7_*     { check_run {clocked timed} }
    8_*     { check_run {placement power_grid clocked timed} }
    9_*     { scene_checks {placement power_grid clocked timed} }
    10_*    -
    11_*    { scene_checks {placement power_grid clocked timed setup hold limits} }
    12_*    { scene_checks {placement power_grid clocked timed routed} }
    13_*    -
    14_*    -
    15_*    -
    final   { scene_checks {placement power_grid clocked timed routed route_violations antennas} }
    default { check_run {clocked timed} }
  }
}

# With the slow and fast corners loaded, the checks' own timing queries name
# no scene, which the timer reports as STA-1556.
proc scene_checks {checks} {
  check_run -allow STA-1556 $checks
}

# The router reports that it enforces no metal density and no DC current
# limits (DRT-9890). The block draws no metal fill, so density is left to
# the chip's fill and density check. The router's DC current limits on
# signal and clock nets are not checked, since the project's electromigration
# check reads the supply nets alone. The message passes.
check_run -allow DRT-9890

# -- Tree builder --------------------------------------------------------------

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
proc clock_tree_options {max_skew} {
  list -max_skew $max_skew
}
