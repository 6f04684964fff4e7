# ----------------------------------------------------------------------------
# grid.tcl : power grid and supply checks
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage 4_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/$design/grid.tcl
pdngen

# -- Supply checks -------------------------------------------------------------

global_connect

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins} { fail "$open_pins supply pins are unconnected" }

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 5_grid
