# ----------------------------------------------------------------------------
# fill.tcl : pna_core filler cells
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
set ::clock_tree_built 1
load_top_stage 13_antennas "" {slow fast}

# -- Ties left without a load --------------------------------------------------

# Repair on routed wires gives a tied slice input a tie cell of its own, and
# leaves the first tie driving only the diode beside that input. Such a tie,
# its diodes and its wire serve nothing, so they go before the fillers.
set block [ord::get_db_block]
set ties    {}
foreach inst [$block getInsts] {
  if {[string match {sg13g2_tie*} [[$inst getMaster] getName]]} { lappend ties $inst }
}
set removed 0
foreach inst $ties {
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set diodes {}
  set served 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    if {[[$load getMaster] getName] eq $antenna_cell} {
      lappend diodes $load
    } else {
      set served 1
    }
  }
  if {$served} continue
  foreach diode $diodes { odb::dbInst_destroy $diode }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
  incr removed
}
puts "removed $removed tie cells that drove only diodes"

# -- Fillers -------------------------------------------------------------------

# The decap cells went in before detailed routing, so fillers take only the
# gaps narrower than a decap cell.
filler_placement $fill_cells
global_connect

set report $stage_dir/reports/check_placement.txt
check_placement -verbose > $report
if {[file size $report] > 0} {
  fail "placement is not legal, see $report"
}

# -- Router check with the fillers ---------------------------------------------

set report $stage_dir/reports/fill_drc.rpt
drt::check_drc -output_file $report
set violations [regexp -all -line {^\s*violation type} [exec cat $report]]
puts "router violations with fillers: $violations"
if {$violations} { fail "fillers leave $violations violations, see $report" }

# The end checks time the design by placement estimates. Extraction waits
# for the final stage, because it drops the router's patches.
estimate_parasitics -placement

save_stage 14_fill
