# ============================================================================
# setup.tcl : layout settings of the vaa block
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set kit_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Sign-off reads the flow platform's technology LEF, whose via rules and
# TopMetal1 pitch differ from the kit's own copy, so the layout uses it too
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set bank_macro   RM_IHPSG13_2P_512x32_c2_bm_bist
set cal_macro    RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_lefs   [list $kit_ref/sg13g2_sram/lef/$bank_macro.lef $kit_ref/sg13g2_sram/lef/$cal_macro.lef]

set slow_libs [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_sram/lib/${bank_macro}_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_sram/lib/${cal_macro}_slow_1p08V_125C.lib]

set typ_libs [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_ref/sg13g2_sram/lib/${bank_macro}_typ_1p20V_25C.lib \
  $kit_ref/sg13g2_sram/lib/${cal_macro}_typ_1p20V_25C.lib]

# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C
set fast_libs [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_ref/sg13g2_sram/lib/${bank_macro}_fast_1p32V_m55C.lib \
  $kit_ref/sg13g2_sram/lib/${cal_macro}_fast_1p32V_m55C.lib]

set site_name    CoreSite
set dont_use     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

# Standard-cell area of the routed base netlist, fill and decap excluded, in
# um2: the first full pass gave 0.80 to 0.85 mm2 with scan, tree, ties and
# repair, so the core takes 1.907 mm2 of macros plus twice this
set cell_area_um2      820000.0
set utilisation        0.50
set aspect_ratio       2.0
set die_margin_x       4.8
set die_margin_y       3.78

# ----------------------------------------------------------------------------
# Bands and channels, in um
# ----------------------------------------------------------------------------

set cal_gap            40.0
set channel_a          70.0
set middle_band        50.0
set middle_band_density 1.0
set channel_b          70.0
set south_band_min     30.0
set side_margin        100.0

# Keep-out around every macro, and the shortest row piece kept
set macro_halo         10.0
set row_min_width      20.0

# Feedthrough stage guides at the west and east edges
set ft_region_width    60.0
set ft_region_height   360.0
set ft_repeater        sg13g2_buf_4
set ft_west_hop_offset 10.0
set ft_output_cell     sg13g2_dlygate4sd3_1

# Tie cells on SRAM inputs: loads that one tie cell may share, in pin order
# along the macro's edge. The base keeps one tie cell a pin, as frozen in
# release 1.3.
set macro_tie_fanout   1

# Feedthrough registers, placed and fixed by the held abstract
set frozen_cells       {^u_feedthrough\.u_stage[12]\.q\[[0-9]+\][$]_DFF_P_$}

# Spare clusters for metal-only changes: a register bit on the clk tree, a
# select, a compare or counter bit, and two control terms. The cover radius
# leaves 10 um for cells that repair and legalisation move later.
set spare_prefix       spare_
set spare_cells        {sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1}
set spare_radius       140.0
set spare_tie_fanout   8
set spare_clock_port   clk

# ----------------------------------------------------------------------------
# Pins and routing
# ----------------------------------------------------------------------------

set pin_layers_ns      {Metal2 Metal4}
set pin_layers_we      {Metal3 Metal5}
set min_signal_layer   Metal2
set max_signal_layer   Metal5

# Share of each layer held back in global routing
set route_adjust_metal2 0.65
set route_adjust_metal3 0.50
set route_adjust_upper  0.15

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.44
set tm1_width          10.0
set tm1_pitch          150.0
set tm1_offset         37.5

# Cuts across each rail's via stack to TopMetal1. The full 10 um of the
# strap took every vertical track under it on Metal2 to Metal5, a tenth of
# the vertical capacity, and the narrow side margins overflowed there.
set rail_via_columns   8
set sram_m5_width      2.0
set sram_m5_pitch      30.0
set sram_m5_offset     5.0

# Straps of the chip on TopMetal2, running west to east
set chip_strap_pitch   150.0
set chip_vdd_offset    37.5
set chip_vss_offset    112.5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        8
set scan_chains_clk    7
set scan_band_height   30.0

# Scan enable tree, leaf level first
set scan_enable_fanout  8
set scan_enable_band    20.0
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set place_timing_driven 1
# Cells swell where global routes crowd, which spreads the mouths of the
# column gaps
set place_routability_driven 1
set place_routability_options {}
set port_buffer        sg13g2_buf_2
set threads            4

# ----------------------------------------------------------------------------
# Clock trees and repair, in ns and um
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 100.0

# Register skew aim of 2 % of the period (0.17 ns), of which the limit
# given to the tree builder keeps some back for routing
set cts_max_skew         0.12
set clock_routed_skew    0.10

# Delay cells that align the cfg_clk tree with clk, and the delay of one
set cts_delay_cell       sg13g2_dlygate4sd3_1
set cts_delay_step_ns    0.6
set cts_delay_steps      8

set setup_margin         0.05
# Slack beyond a margin given back for area after the repair on global
# routes. The views' port paths lost 0.17 ns when it kept only the repair's
# margin, so it keeps twice that.
set recover_area         0
set recover_setup_margin 0.10

# Setup margin of the repair after detailed routing. It covers the nets
# that the repair changes, which are estimated at nominal RC until the next
# extraction.
set route_setup_margin   0.05
set route_limit_margin   20
set hold_margin          0.05
# Hold repaired ahead of the routed tree's evening out too
set early_hold_repair    1
set hold_uncertainty     0.05
set sram_hold_margin     0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set antenna_diode        sg13g2_antennanp
set antenna_margin       30
set route_bottom_layer   Metal1
set filler_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Settings of a trial layout, read last
if {[info exists ::env(LAYOUT_TRIAL)]} {
  source $::env(LAYOUT_TRIAL)
}
