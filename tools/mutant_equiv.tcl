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

# -- References and netlists --------------------------------------------------

set ref_flags [list --top $top {*}$lib_flags {*}$box_flags --ignore-assertions]
exec gatesyn ref {*}$ref_flags -o $work_dir/in/original.v \
  --findings $work_dir/in/original_findings.txt $harness {*}$original > $work_dir/ref.log 2>@1
exec gatesyn ref {*}$ref_flags -o $work_dir/in/mutated.v \
  --findings $work_dir/in/mutated_findings.txt $harness {*}$mutated >> $work_dir/ref.log 2>@1

# Each copy is synthesized with every register kept under its RTL name and
# polarity, so that the proofs can start from pairs by name.
proc synthesize {name sources} {
  global top lib_flags box_flags work_dir harness
  exec gatesyn --top $top {*}$lib_flags {*}$box_flags --ignore-assertions \
    --same-polarity --registers keep --effort 1 --provable --period 8510 --reset rst_n \
    --dont-use sg13g2_lgcp_1 --tie-cells sg13g2_tielo L_LO sg13g2_tiehi L_HI \
    --threads $::env(EQUIV_THREADS) --stages $work_dir/in/${name}_stages -o $work_dir/in/${name}_net.v \
    $harness {*}$sources > $work_dir/synth_$name.log 2>@1
}

synthesize mutated $mutated
synthesize original $original

# -- Proofs --------------------------------------------------------------------

# A proves the mutated netlist against the mutated RTL and O the original
# netlist against the original RTL. M then compares the two netlists, whose
# clears have the same form, which the relation search needs where a
# register has lost its reset. All start from any power-up and hold the
# reset for the specification's shortest reset, 11 clk periods.
proc write_job {path golden golden_boxes candidate hints} {
  global top libraries
  set job [open $path w]
  puts $job "input_paths:"
  puts $job "  - \['in/$golden', 'in/$golden_boxes'\]"
  puts $job "  - \['in/$candidate', 'in/$golden_boxes'\]"
  puts $job "verilog_design1_top: $top"
  puts $job "verilog_design2_top: $top"
  puts $job "liberty_files: \['[join $libraries {', '}]'\]"
  puts $job "mode: replace"
  puts $job "golden_x: free"
  if {![string match *_net.v $golden]} {
    puts $job "coarse_cells: true"
  }
  puts $job "clock: \[clk\]"
  puts $job "reset: {rst_n: 0}"
  puts $job "reset_cycles: 11"
  if {$hints ne ""} {
    puts $job "hints: \['in/$hints'\]"
  }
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
set mutant [file rootname [file tail $patch_file]]

write_job $work_dir/mutated.yaml mutated.v mutated.v.boxes mutated_net.v mutated_stages
write_job $work_dir/original.yaml original.v original.v.boxes original_net.v original_stages
write_job $work_dir/netlists.yaml original_net.v original.v.boxes mutated_net.v ""
cd $work_dir

foreach {proof name text} {
  A mutated  {mutated netlist against the mutated RTL}
  O original {original netlist against the original RTL}
} {
  set code [run_proof $name]
  puts "proof $proof, $text: $outcome($code) (exit $code)"
  puts "  [exec tail -1 $name.log]"
  if {$code != 0} {
    puts "mutant $mutant: no verdict, a netlist is not proved to be its RTL"
    exit $code
  }
}

set code [run_proof netlists]
puts "proof M, mutated netlist against the original netlist: $outcome($code) (exit $code)"
puts "  [exec tail -1 netlists.log]"
puts "mutant $mutant: $outcome($code)"
exit $code
