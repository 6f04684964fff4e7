# ----------------------------------------------------------------------------
# mutant_equiv.tcl : eqcheck of a mutated RTL copy against the RTL
# ----------------------------------------------------------------------------
#
# tclsh tools/mutant_equiv.tcl UNIT PATCH WORK_DIR, from the project root.
# Exits 0 only when both proofs pass.

lassign $argv unit patch_file work_dir

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

# -- Units ---------------------------------------------------------------------

# Each unit is a harness from tests/cases/mutants that holds the mutated
# logic and all its readers. Boxed modules are compared at their pins.
set slice_files {
  pna_slice.v pna_slice_accum.v pna_slice_beat_queue.v pna_slice_cmul.v
  pna_slice_cordic.v pna_slice_fft.v pna_slice_fill.v pna_slice_result_queue.v
  pna_slice_twiddle.v pna_slice_unwrap.v pna_sram_sp_512x32.v pna_sram_sp_512x64.v
  pna_clock_gate.v pna_reset_sync.v pna_sync.v
}
array set tops {
  slice_phase pna_slice_in_core
  slice_accum pna_slice_in_core
  xbuf        pna_xbuf_in_core
}
array set files [list \
  slice_phase $slice_files \
  slice_accum $slice_files \
  xbuf        {pna_chan_xbuf.v pna_dist.v pna_clock_gate.v pna_reset_sync.v pna_sync.v}]
array set boxes {
  slice_phase {pna_slice_fft pna_slice_accum}
  slice_accum {pna_slice_fill pna_slice_cordic pna_slice_unwrap pna_slice_fft}
  xbuf        {}
}
array set macros {
  slice_phase {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
  slice_accum {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
  xbuf        {}
}
if {![info exists tops($unit)]} {
  puts stderr "unknown unit $unit, one of: [lsort [array names tops]]"
  exit 4
}
set top $tops($unit)
set harness [file normalize tests/cases/mutants/$top.v]

set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach macro $macros($unit) {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
set lib_flags {}
foreach library $libraries { lappend lib_flags --lib $library }
set box_flags {--boxes-by-parameters}
foreach box $boxes($unit) { lappend box_flags --blackbox $box }

# -- Mutated copy --------------------------------------------------------------

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the resolved folder with its inputs one level below.
set work_dir [file dirname [file normalize $work_dir/x]]
file delete -force $work_dir
file mkdir $work_dir/in $work_dir/rtl
foreach source [glob rtl/*.v] {
  file copy $source $work_dir/rtl
}
if {[catch {exec patch -s -p1 -d $work_dir < $patch_file} message]} {
  puts stderr "patch [file tail $patch_file] does not apply: $message"
  exit 4
}

set original {}
set mutated {}
foreach name $files($unit) {
  lappend original [file normalize rtl/$name]
  lappend mutated $work_dir/rtl/$name
}

# -- References and netlist ----------------------------------------------------

set ref_flags [list --top $top {*}$lib_flags {*}$box_flags --ignore-assertions]
exec gatesyn ref {*}$ref_flags -o $work_dir/in/original.v \
  --findings $work_dir/in/original_findings.txt $harness {*}$original > $work_dir/ref.log 2>@1
exec gatesyn ref {*}$ref_flags -o $work_dir/in/mutated.v \
  --findings $work_dir/in/mutated_findings.txt $harness {*}$mutated >> $work_dir/ref.log 2>@1

# The netlist keeps every register under its RTL name and polarity, so that
# both proofs can start from pairs by name.
exec gatesyn --top $top {*}$lib_flags {*}$box_flags --ignore-assertions \
  --same-polarity --registers keep --effort 1 --provable --period 8510 --reset rst_n \
  --dont-use sg13g2_lgcp_1 --tie-cells sg13g2_tielo L_LO sg13g2_tiehi L_HI \
  --threads $::env(EQUIV_THREADS) --stages $work_dir/in/stages -o $work_dir/in/net.v \
  $harness {*}$mutated > $work_dir/synth.log 2>@1

# -- Proofs --------------------------------------------------------------------

# A proves the netlist against the mutated RTL, B against the original RTL.
# Both start from any power-up and hold the reset for the specification's
# shortest reset, 11 clk periods.
proc write_job {path golden} {
  global top libraries work_dir
  set job [open $path w]
  puts $job "input_paths:"
  puts $job "  - \['in/$golden.v', 'in/$golden.v.boxes'\]"
  puts $job "  - \['in/net.v', 'in/$golden.v.boxes'\]"
  puts $job "verilog_design1_top: $top"
  puts $job "verilog_design2_top: $top"
  puts $job "liberty_files: \['[join $libraries {', '}]'\]"
  puts $job "mode: replace"
  puts $job "golden_x: free"
  puts $job "coarse_cells: true"
  puts $job "clock: \[clk\]"
  puts $job "reset: {rst_n: 0}"
  puts $job "reset_cycles: 11"
  puts $job "hints: \['in/stages'\]"
  puts $job "threads: $::env(EQUIV_THREADS)"
  puts $job "budget_wall_s: $::env(MUTANT_BUDGET)"
  puts $job "report_json: [file rootname [file tail $path]].json"
  close $job
}

proc run_proof {name} {
  set code [catch {exec eqcheck --config $name.yaml > $name.log 2>@1} message options]
  if {$code} {
    set code [lindex [dict get $options -errorcode] end]
    if {![string is integer -strict $code]} { set code 5 }
  }
  return $code
}

array set outcome {0 equivalent 1 differs 2 {no answer} 3 refused 4 refused 5 {did not run}}

write_job $work_dir/mutated.yaml mutated
write_job $work_dir/original.yaml original
cd $work_dir

set code_a [run_proof mutated]
puts "proof A, netlist against the mutated RTL: $outcome($code_a) (exit $code_a)"
puts "  [exec tail -1 mutated.log]"
if {$code_a != 0} {
  puts "mutant [file rootname [file tail $patch_file]]: no verdict, the netlist is not proved to be the mutant"
  exit $code_a
}

set code_b [run_proof original]
puts "proof B, netlist against the original RTL: $outcome($code_b) (exit $code_b)"
puts "  [exec tail -1 original.log]"
puts "mutant [file rootname [file tail $patch_file]]: $outcome($code_b)"
exit $code_b
