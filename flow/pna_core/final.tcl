# ----------------------------------------------------------------------------
# final.tcl : pna_core final database, extraction and reports
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
source flow/spare_cells.tcl
set ::clock_tree_built 1
load_top_stage 14_fill $signoff_sdc {slow fast}

# The router narrows the trunk to the default width where it leaves the clk
# pin, up to a short way past the pin's end. The pin is drawn over that
# stretch, so the port's metal has the trunk's width from the die edge on.
set block      [ord::get_db_block]
set clock_pin  [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box    [lindex [$clock_pin getBoxes] 0]
set pin_layer  [$pin_box getTechLayer]
lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] px0 py0 px1 py1
set reach_x $px1
set shape   [odb::dbShape]
set walker  [odb::dbWireShapeItr]
$walker begin [[$block findNet clk] getWire]
while {[$walker next $shape]} {
  if {[$shape isVia] || [$shape getTechLayer] ne $pin_layer} continue
  if {[$shape xMin] > $px1 || [$shape yMin] < $py0 || [$shape yMax] > $py1} continue
  set reach_x [expr {max($reach_x, [$shape xMax])}]
}
if {$reach_x > $px1} {
  odb::dbBox_destroy $pin_box
  odb::dbBox_create $clock_pin $pin_layer $px0 $py0 $reach_x $py1
  puts [format "clk pin drawn to %.3f um over the router's taper" [microns $reach_x]]
}

# The clock keep-out served routing only.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

estimate_parasitics -placement
save_stage final

# -- Hand-off netlist and constraints ------------------------------------------

set views $stage_dir/views
file mkdir $views
write_verilog -remove_cells [concat $fill_cells $decap_cells] $views/$design.v
write_spare_map $views/${design}_spares.csv
write_sdc $views/$design.sdc

# -- Extraction ----------------------------------------------------------------

# Extraction comes after the database is written, since it drops the
# router's patches from the design in memory.
extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
write_spef $views/$design.spef
read_spef $views/$design.spef

# -- Reports -------------------------------------------------------------------

set report $stage_dir/reports/final_timing.txt
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -scenes slow -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report

set summary [open $stage_dir/reports/final_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup %7.3f ns  TNS %8.3f ns  hold %7.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner]]
}
close $summary
puts [exec cat $stage_dir/reports/final_summary.txt]
report_design_area
