# ----------------------------------------------------------------------------
# sta.tcl : library list of one sign-off timing session
# ----------------------------------------------------------------------------
namespace eval ::so {}
set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
set ::so::vars [list "SIGNOFF_CORNER" "slow_1p08V_125C" "SIGNOFF_ROLE" "slow" "SIGNOFF_MODE" "func"]
