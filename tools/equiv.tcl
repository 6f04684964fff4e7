# ----------------------------------------------------------------------------
# equiv.tcl : eqcheck of a layout netlist against the RTL
# ----------------------------------------------------------------------------
#
# tclsh tools/equiv.tcl TOP RTL_LIST NETLIST STAGES WORK_DIR, from the project
# root. Exits with eqcheck's code, which is 0 only for a proof.

lassign $argv top rtl_list netlist stages work_dir

set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner  slow_1p08V_125C
# Resets are held for the specification's shortest reset, 11 clk periods.
array set resets {
  pna_slice {rst_n: 0}
  pna_core  {rst_n: 0, presetn: 0}
}
array set macros {
  pna_slice {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
  pna_core  {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach macro $macros($top) {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the resolved folder with its inputs one level below.
set project  [pwd]
set work_dir [file dirname [file normalize $work_dir/x]]
file delete -force $work_dir
file mkdir $work_dir/in

set sources {}
foreach line [split [string trim [read [set list_file [open $rtl_list]]]] \n] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} { lappend sources [file join $project $line] }
}
close $list_file

# -- Reference -----------------------------------------------------------------

# The scan outputs exist in the netlist alone, so both sides leave them out.
set lib_flags {}
foreach library $libraries { lappend lib_flags --lib $library }
exec gatesyn ref --top $top {*}$lib_flags -o $work_dir/in/ref.v --remove-port scan_out \
  --findings $work_dir/in/findings.txt {*}$sources >@ stdout 2>@ stderr

# -- Candidate -----------------------------------------------------------------

set text [read [set file [open $netlist]]]
close $file
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\M} $header {} header
set text $header[string range $text [expr {$header_end + 1}] end]
regsub {\moutput(\s+\[[0-9]+:[0-9]+\])?\s+scan_out;} $text {wire\1 scan_out;} text
set file [open $work_dir/in/net.v w]
puts -nonewline $file $text
close $file

file copy $stages $work_dir/in/stages

# An x that the reference holds (an index past an array's end, say) may take
# any value in the netlist, as synthesis was free to choose one.
set golden_x free
set findings [read [set file [open $work_dir/in/findings.txt]]]
close $file
if {[regexp -line {^(x|undriven|full_case|parallel_case) } $findings]} {
  set golden_x dont_care
}

# -- Job -----------------------------------------------------------------------

set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: $top"
puts $job "verilog_design2_top: $top"
puts $job "liberty_files: \['[join $libraries {', '}]'\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[clk\]"
puts $job "constants: {scan_en: 0}"
puts $job "reset: {$resets($top)}"
puts $job "reset_cycles: 11"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: 1800"
puts $job "report_json: report.json"
close $job

cd $work_dir
set code [catch {exec eqcheck --config job.yaml > eqcheck.log 2>@1} message options]
puts [exec tail -3 eqcheck.log]
if {$code} {
  exit [lindex [dict get $options -errorcode] end]
}
