# ----------------------------------------------------------------------------
# scan_swap.tcl : replace every flop by its scan twin
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage 3_pins

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} { fail "scan_en drives nothing" }

# The kit's scan flops have two more pins than their plain twins, so the swap
# rebuilds each instance under its own name and moves its connections over.
# SCD stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} continue

  set twin  [$db findMaster [dict get $scan_twins $master_name]]
  set pins  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable
  incr swapped
}

puts "swapped $swapped flops for scan flops"

save_stage 4_scan
