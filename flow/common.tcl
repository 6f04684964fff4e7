# ----------------------------------------------------------------------------
# common.tcl : libraries, stage loading and saving for the layout
# ----------------------------------------------------------------------------

set design      $::env(DESIGN)
set stage_dir   $::env(STAGE_DIR)
set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir    $kit/sg13g2_stdcell
set sram_dir    $kit/sg13g2_sram
set rc_dir      $::env(FLOW_HOME)/platforms/ihp-sg13g2

# GRADE=135 takes the func constraints of the 135 MHz part.
set grade_suffix ""
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade_suffix _$::env(GRADE)
}

source flow/$design/settings.tcl

# Tool-specific settings from the make include, if it names any.
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
  source $::env(FLOW_HOOK)
}

file mkdir $stage_dir $stage_dir/reports

# -- Libraries -----------------------------------------------------------------

# Liberty corners of the cells and of the SRAMs, by timing corner
set corner_libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_libraries {{corners slow}} {
  global cell_dir sram_dir macro_masters corner_libraries

  read_lef $cell_dir/lef/sg13g2_tech.lef
  read_lef $cell_dir/lef/sg13g2_stdcell.lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }

  set scene {}
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach corner $corners {
    lassign [dict get $corner_libraries $corner] cell_corner sram_corner
    if {[llength $corners] > 1} { set scene [list -corner $corner] }
    read_liberty {*}$scene $cell_dir/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $macro_masters {
      read_liberty {*}$scene $sram_dir/lib/${master}_$sram_corner.lib
    }
  }
}

# -- Stages --------------------------------------------------------------------

proc load_netlist {netlist} {
  global design
  read_libraries
  read_verilog $netlist
  link_design $design
  read_constraints ""
}

proc load_stage {name {sdc ""} {corners slow}} {
  global stage_dir signal_layers
  read_libraries $corners
  read_db $stage_dir/$name.odb
  read_constraints $sdc
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

# Behind the tree the port budgets count from the mean clock arrival, which
# the SDC reads only once clock_tree_built is set.
proc read_constraints {sdc} {
  global rc_dir flow_sdc
  if {$sdc eq ""} { set sdc $flow_sdc }
  read_sdc $sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $rc_dir/setRC.tcl
}

proc save_stage {name} {
  global stage_dir
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  end_checks $name
  write_db      $stage_dir/$name.odb
  write_def     $stage_dir/$name.def
  write_verilog $stage_dir/$name.v
  puts "saved stage $name"
}

# -- Checks --------------------------------------------------------------------

proc end_checks {stage} {
  if {[llength [info procs stage_hook]]} {
    stage_hook $stage
  }
}

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# -- Masters and areas ---------------------------------------------------------

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
