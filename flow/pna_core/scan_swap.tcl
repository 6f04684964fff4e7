# ----------------------------------------------------------------------------
# scan_swap.tcl : pna_core flops replaced by their scan twins
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/pna_core/top.tcl
load_top_stage 3_pins

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} { fail "scan_en drives nothing" }

# A scan twin has two more pins, so each flop is rebuilt under its own name
# with its connections moved over. SCD stays open until the chains are
# stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"

save_stage 4_scan
