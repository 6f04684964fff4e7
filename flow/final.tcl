# ----------------------------------------------------------------------------
# final.tcl : final database, extraction and sign-off timing reports
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/spare_cells.tcl
set ::clock_tree_built 1
# An ECO round on the routed design saves a stage of its own, which the
# final stage then takes in place of the filled one.
set source_stage 14_fill
if {[info exists ::env(FINAL_FROM)] && $::env(FINAL_FROM) ne ""} {
  set source_stage $::env(FINAL_FROM)
}
load_stage $source_stage $signoff_sdc {slow fast}

estimate_parasitics -global_routing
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
