# ----------------------------------------------------------------------------
# macros.tcl : pna_slice SRAM placement
# ----------------------------------------------------------------------------

set accumulator [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set frames      [lsort [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]]
if {[llength $accumulator] != 1 || [llength $frames] != 2} {
  fail "expected one accumulator store and two frame stores"
}
lassign $frames frame0 frame1

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# -- Accumulator store ---------------------------------------------------------

# Across the north end, flush with the west and north core edges, pins facing
# south into the accumulate logic. The strip left at the east edge carries
# the acc_ port wiring.
lassign [macro_size $accumulator] width height
place_at $accumulator R0 $core_x0 [expr {$core_y1 - $height}]

# -- Frame stores --------------------------------------------------------------

# Stacked at the west edge about the slice's middle, with their pin edges
# facing a shared channel that holds the read capture registers. Frame store
# 0 is mirrored so that its pins face north.
lassign [macro_size $frame0] width height
set middle [expr {($core_y0 + $core_y1) / 2.0}]
place_at $frame0 MX $core_x0 [expr {$middle - $frame_channel / 2.0 - $height}]
place_at $frame1 R0 $core_x0 [expr {$middle + $frame_channel / 2.0}]
