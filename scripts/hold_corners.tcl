# ----------------------------------------------------------------------------
# hold_corners.tcl : hold slack of each hold buffer
# ----------------------------------------------------------------------------

set level      $::env(LEVEL)
set corner     $::env(CORNER)
set mode       $::env(MODE)
set signoff    $::env(SIGNOFF_DIR)/$::env(RUN)
set sdc        $::env(SDC)
set out        $::env(OUT)
set speed      [lindex [split $corner _] 0]
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
}

# -- Views ---------------------------------------------------------------------

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
  # The SRAMs' fast view is characterized at -55 C, the nearest to the cells' -40 C.
  set libs [glob -nocomplain $kit/sg13g2_sram/lib/${master}_${speed}_*.lib]
  if {[llength $libs] != 1} { error "$master has [llength $libs] $speed Liberty views" }
  read_liberty [lindex $libs 0]
}
# The top reads the slice's own views.
if {[info exists ::env(BLOCK_VIEWS)]} {
  read_lef $::env(BLOCK_VIEWS).lef
  read_liberty $::env(BLOCK_VIEWS)_$speed.lib
}

read_verilog $signoff/layout/final.v
link_design $level
read_spef $signoff/parasitics/$corner.spef
read_sdc $sdc

# -- Hold buffers --------------------------------------------------------------

# A buffer that no check of this mode reaches, such as one on a scan link in
# func mode, is written as none. The summary lists a buffer that no mode times.

set file  [open $out w]
set count 0
foreach inst [get_cells -quiet hold*] {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e20} {
      set slack none
    }
    puts $file "[get_full_name $inst]\t$slack"
    incr count
  }
}
close $file
if {$count == 0} { error "$level has no hold buffer" }
puts "hold_corners: $count hold buffers of $level in $mode at $corner"
