# ----------------------------------------------------------------------------
# extract.tcl : nominal extraction of the final layout for the views
# ----------------------------------------------------------------------------

# OpenROAD runs this script, not the router. The router's own extractor gives
# this layout about 4.5% more capacitance than OpenROAD's with the same rules,
# and the final database carries the flow's wire estimates in its layer
# resistance (2 ohm a via cut against the technology LEF's 20). The views are
# therefore extracted from the final DEF on the LEF's own layers, as the
# sign-off extracts its parasitics.

source flow/common.tcl
set views $stage_dir/views
file mkdir $views

# -- Layout --------------------------------------------------------------------

read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
if {$design eq "pna_core"} {
  if {![file exists $slice_lef]} { fail "no slice abstract at $slice_lef" }
  read_lef $slice_lef
}
read_def $stage_dir/final.def

# -- Extraction ----------------------------------------------------------------

extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
write_spef $views/${design}_nominal.spef.part
file rename -force $views/${design}_nominal.spef.part $views/${design}_nominal.spef
puts "nominal extraction: $views/${design}_nominal.spef"
