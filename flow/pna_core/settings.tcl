# ----------------------------------------------------------------------------
# settings.tcl : pna_core layout settings by stage
# ----------------------------------------------------------------------------

# -- Constraints ---------------------------------------------------------------

set flow_sdc        flow/pna_core/flow$grade_suffix.sdc
set signoff_sdc     constraints/pna_core_func$grade_suffix.sdc

# -- Slice views ---------------------------------------------------------------

# The hardened slice's abstract and timing views. SLICE_VIEWS names another
# folder that holds them under the same names.
set slice_views     build/pna_slice/views
if {[info exists ::env(SLICE_VIEWS)]} { set slice_views $::env(SLICE_VIEWS) }
set slice_lef       $slice_views/pna_slice.lef

# -- Floorplan -----------------------------------------------------------------

set macro_masters   {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set slice_master    pna_slice
set site_name       CoreSite

# Ten rows between the two slices of a column, the most under 40 um.
set channel_rows    10

# Ring, tap stubs and 10 um to the die edge.
set core_margin     70.0

# -- Macros --------------------------------------------------------------------

set macro_keepout   5.0
set sram_band       90.0
set sram_gap        30.0

# -- Pins ----------------------------------------------------------------------

set pin_layer        {Metal3 Metal5}
set pin_reach        25.0
set clock_pin_length 2.0
set clock_clearance  3.0

# -- Power grid ----------------------------------------------------------------

set supply_volts    1.2
set rail_width      0.44
set ring_width      20.0
set ring_spacing    5.0
# The ring stands off the core far enough for the outer rail's jumper vias
# to fit between the inner ring and the slices.
set ring_offset     15.0
set tap_width       20.0
set tap_spacing     10.0
set end_gap         2.5
set spine_strap     12.0
set spine_pitch     70.0
set cross_strap     12.0
set cross_pitch     80.0
set tm2_spacing     5.0
set rail_via_cuts   4
set macro_strap     Metal5
set band_strap      8.0
set array_strap     6.0

# -- Clock trunk and trees -----------------------------------------------------

set trunk_buffer     sg13g2_buf_16
set trunk_stages     3
set trunk_layer      Metal5
set trunk_factor     2
# The keep-out stands off the clk pin by twice the widest spacing that Metal5
# keeps at the trunk's width (0.60 um in the technology LEF's table), so the
# trunk fits between the bands with its own rule.
set trunk_keepout_gap 1.2
set trunk_keepout    0.5
set clock_gate       sg13g2_slgcp_1
set cts_cluster_size 8
set cts_max_skew     0.15

# -- Scan ----------------------------------------------------------------------

set core_chains     16
set apb_chain       16
set sync_first      {*.stage1*}

# -- Spare cells and ties ------------------------------------------------------

# As in the slice. Two flops of the first island, which stands among the APB
# registers, take pclk.
set spare_reach     135.0
set spare_pitch     230.0
set spare_margin    12.0
set spare_step      10.0
set spare_clock     clk_top
set spare_pclk      2
set tie_bin         30.0
set tie_fanout      8

# -- Placement -----------------------------------------------------------------

set signal_layers   Metal2-TopMetal1
set place_density   0.50
set spine_limit     0.56
set middle_target   0.48
set channel_target  0.10

# -- Timing repair -------------------------------------------------------------

set hold_margin     0.1
set setup_margin    0.4

# -- Routing -------------------------------------------------------------------

set route_adjustments {Metal2 0.2 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}

# -- Antennas and fill ---------------------------------------------------------

set antenna_cell    sg13g2_antennanp
set antenna_margin  10
set antenna_rounds  3
set decap_cells     {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# -- Hand-off ------------------------------------------------------------------

set picture_width   900
