# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl TOP RTL_LIST SDC OUT_DIR, from the project root,
# with PDK_ROOT and SYNTH_THREADS from tools.mk. The netlist is OUT_DIR/synth.v.

lassign $argv top rtl_list sdc_file out_dir
file mkdir $out_dir/reports

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir  $kit/sg13g2_stdcell
set sram_dir  $kit/sg13g2_sram
set corner    slow_1p08V_125C

# -- Macros by level -----------------------------------------------------------

array set macros {
  pna_slice {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
  pna_core  {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
}
array set boxes {
  pna_slice {}
  pna_core  {pna_slice}
}
array set resets {
  pna_slice {rst_n}
  pna_core  {rst_n presetn}
}

# -- Libraries -----------------------------------------------------------------

# The cell library comes first because it sets the time unit.
read_liberty $cell_dir/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros($top) {
  read_liberty $sram_dir/lib/${macro}_$corner.lib
}

# The slice's own timing view for the top's flow, once its layout has
# written one, from BLOCK_VIEWS or else from the build folder that holds
# OUT_DIR.
set viewed {}
foreach box $boxes($top) {
  set view_dir [file dirname $out_dir]/$box/views/top_flow
  if {[info exists ::env(BLOCK_VIEWS)]} { set view_dir $::env(BLOCK_VIEWS) }
  set view $view_dir/${box}_slow.lib
  if {[file exists $view]} {
    read_liberty $view
    lappend viewed $box
  }
}

read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach macro $macros($top) {
  read_lef $sram_dir/lef/$macro.lef
}

# Clock gates come only from pna_clock_gate, and scan flops from the
# layout's own swap after the floorplan.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

# -- Sources -------------------------------------------------------------------

set sources {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources $line
}
close $list_file

# A block that its timing view stands for loses the file of its own module,
# whose text would clash with the view's cell (SV-003). Until the view
# exists, the block is read as a black box.
foreach box $viewed {
  set sources [lmap source $sources {
    set file [open $source]
    set defines [regexp -line "^\\s*module\\s+$box\\M" [read $file]]
    close $file
    if {$defines} continue
    set source
  }]
}
foreach box $boxes($top) {
  if {$box ni $viewed} { read_rtl -blackbox $box }
}
read_rtl -top $top -ignore_assertions {*}$sources

# -- Register and polarity rules -----------------------------------------------

# Registers keep their RTL names and stored polarity so that the sign-off
# comparison with the RTL can pair them, including constant and twin ones.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $resets($top)

# -- Constraints ---------------------------------------------------------------

read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# An always-open clock gate would be swept as a wire without this. Every gate
# is the cell u_gate inside a pna_clock_gate wrapper, which may itself be an
# instance named u_gate and must stay free.
foreach cell [get_cells -quiet -hierarchical *u_gate] {
  if {![get_property $cell is_hierarchical]} {
    set_dont_touch $cell
  }
}

# -- Synthesis -----------------------------------------------------------------

synthesize -effort medium -stages $out_dir/synth_stages

report_results                  > $out_dir/reports/synth_results.txt
report_cell_usage -flat         > $out_dir/reports/synth_cells.txt
report_checks -path_count 20    > $out_dir/reports/synth_paths.txt
report_memories                 > $out_dir/reports/synth_memories.txt
write_register_record -flat       $out_dir/reports/synth_registers.tsv
write_netlist -flat               $out_dir/synth.v
