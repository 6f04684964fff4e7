# ----------------------------------------------------------------------------
# common.tcl : libraries, stage loading and saving for the layout
# ----------------------------------------------------------------------------

set design      $::env(DESIGN)
set stage_dir   $::env(STAGE_DIR)
set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir    $kit/sg13g2_stdcell
set sram_dir    $kit/sg13g2_sram
set rc_dir      $::env(FLOW_HOME)/platforms/ihp-sg13g2

source flow/$design/settings.tcl

# Tool-specific settings from the make include, if it names any.
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
  source $::env(FLOW_HOOK)
}

file mkdir $stage_dir $stage_dir/reports

# -- Libraries -----------------------------------------------------------------

proc read_libraries {} {
  global cell_dir sram_dir macro_masters

  read_lef $cell_dir/lef/sg13g2_tech.lef
  read_lef $cell_dir/lef/sg13g2_stdcell.lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }

  read_liberty $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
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

proc load_stage {name {sdc ""}} {
  global stage_dir signal_layers
  read_libraries
  read_db $stage_dir/$name.odb
  read_constraints $sdc
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

proc read_constraints {sdc} {
  global rc_dir flow_sdc
  if {$sdc eq ""} { set sdc $flow_sdc }
  read_sdc $sdc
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
