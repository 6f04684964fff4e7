# ----------------------------------------------------------------------------
# report_timing.tcl : pna_core func mode setup at the slow corner
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
set stage $::env(STAGE)
load_top_stage $stage $signoff_sdc
end_checks $stage

estimate_parasitics -placement

set report $stage_dir/reports/$stage.timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "%s func slow: worst slack %.3f ns, TNS %.3f ns" $stage $wns $tns]
