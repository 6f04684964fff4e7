# ----------------------------------------------------------------------------
# settings.tcl : pna_slice layout settings by stage
# ----------------------------------------------------------------------------

# -- Constraints ---------------------------------------------------------------

set flow_sdc          flow/pna_slice/flow$grade_suffix.sdc
set signoff_sdc       constraints/pna_slice_func$grade_suffix.sdc

# -- Floorplan -----------------------------------------------------------------

set macro_masters     {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set utilization       0.56
set aspect_ratio      1.6
set site_name         CoreSite
set core_margin_x     4.80
set core_margin_y     3.78

# The 135 MHz grade keeps the 117.5 MHz slice's core, whose synthesis sized
# it, so that both grades share one abstract and one top floorplan.
if {$grade_suffix eq "_135"} {
  set core_size       {880.80 1409.94}
}

# Clock tree, hold and timing repair buffers on top of the synthesized cells.
set tree_allowance    0.15

# -- Macros --------------------------------------------------------------------

set frame_channel     80.0
set macro_keepout     10.0

# -- Pins ----------------------------------------------------------------------

set pin_layer         Metal3

# -- Power grid ----------------------------------------------------------------

set rail_width        0.44
set strap_layer       TopMetal1
set strap_width       6.0
set strap_pitch       90.0
set strap_offset      20.0
set macro_strap       Metal5
set band_strap        8.0
set array_strap       6.0

# -- Scan ----------------------------------------------------------------------

# The slice holds no synchronizer, so every flop joins a chain.
set scan_chains       4
set scan_band         40.0
set scan_exclude      {}

# -- Spare cells and ties ------------------------------------------------------

# Islands are planned 15 um inside the 150 um bound, which leaves room for
# the legalizer and the island's own extent. A hexagonal lattice of 230 um
# covers 133 um about each point.
set spare_reach       135.0
set spare_pitch       230.0
set spare_margin      12.0
set spare_step        10.0
set tie_bin           30.0
set tie_fanout        8

# -- Placement and routing -----------------------------------------------------

# Metal1 carries the rails and the cell pins, which the router reaches by vias
# from Metal2, so routed wires run on Metal2 to Metal5.
set signal_layers     Metal2-Metal5
set place_density     0.62

# -- Clock tree ----------------------------------------------------------------

set cts_cluster_size  8
set cts_max_skew      0.15
set sram_clock_lead   0.0
if {$grade_suffix eq "_135"} {
  set sram_clock_lead 0.3
}

# -- Timing repair -------------------------------------------------------------

set hold_margin       0.1

# -- Routing -------------------------------------------------------------------

set route_adjustments {Metal2 0.6 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# -- Antennas and fill ---------------------------------------------------------

set antenna_cell      sg13g2_antennanp
set antenna_margin    10
set antenna_rounds    3
set decap_cells       {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# -- Hand-off ------------------------------------------------------------------

set picture_width     600
