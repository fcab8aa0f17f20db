# Partition settings

# Views
set kit_macros {RM_IHPSG13_2P_256x32_c2_bm_bist}

# Outline
set utilization 56.0
set utilization_tolerance 1.0
set row_height 3.78
set site_width 0.48
set core_margin_x 0.96
set core_margin_y 3.78
set east_strip 100.0
set bank_channel 100.0
set macro_halo 10.0
# Keep one row clear on the pin side too: a standard-cell well closer than that to a bank's
# edge broke NW.b1 (1.8 um of P-well between N-wells) in the first routed partition.
set pin_halo 4.0

# Macros
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set bank_index {bank\D*(\d+)}
set bank_facing {top bottom top bottom}

# Tracks
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pins
set pins_west {clk rst_n ev_valid* ev_data* ev_tick ev_credit* bist_* scan_* test_mode}
set pins_east {dr_*}
set east_data_bus dr_data
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set west_pin_span 240.0

# Power
set supply_nets {VDD VSS}
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 6.0
set strap_pitch 80.0
set strap_offset 20.0
set rail_via_columns 2
set macro_strap_layer Metal5
set macro_strap_width 3.0
set macro_strap_pitch 24.0
set macro_strap_offset 6.0

# Scan
set scan_chains 8
set scan_balance 10.0
set scan_lockup sg13g2_dlhq_1
set scan_exclude {}
set scan_enable_fanout 8
set scan_enable_leaf sg13g2_buf_4
set scan_enable_trunk sg13g2_buf_8

# Spare cells
set spare_cluster {
  sg13g2_inv_1 2 sg13g2_buf_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_mux2_1 1 sg13g2_dfrbp_1 2
}
set spare_reach 150.0
set spare_margin 10.0
set spare_grid 20.0
# Depth from the port edge that the edge's clusters reach alone: the east strip, which holds the drain register
set spare_edge_depth $east_strip
# Spares, ties aside, against the placed cells without them, in percent
set spare_share {1.5 2.0}
# Share planned on the cells at placement, which grow by about a tenth to the final layout
set spare_plan_share 1.75
set spare_ports {dr_*}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# Placement
set place_density 0.66
set signal_layers Metal1-Metal5
set supply_layers {Metal1 Metal5 TopMetal1}

# Global route
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.15}
