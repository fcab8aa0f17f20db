# Top settings

# Views
set kit_macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Outline
set row_height 3.78
set site_width 0.48
# The strip is wider than the plan's 300 um, at which its upright layers overflowed at global route.
set strip_width 360.0
set spine_channel 30.0
set partition_channel 30.0
set edge_margin 20.0
set east_margin 40.0
set utilization_max 60.0

# Partitions
set partition_master dls_ring
set partition_index {u_ring_(\d+)}
set partition_count 4

# Memories
set key_table_master RM_IHPSG13_1P_256x32_c2_bm_bist
set synapse_master RM_IHPSG13_1P_256x64_c2_bm_bist
set synapse_index {sram\D*(\d+)}
set macro_facing right
set macro_halo 10.0
set pin_halo 5.0
set macro_west 10.0

# Tracks
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pins
set pins_west_link {clk rst_n rtin_* rtout_*}
set pins_west_test {scan_* test_mode}
set pins_east_middle {tick fb_*}
set pins_east_lane {dr_valid dr_word dr_data}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Power
set supply_nets {VDD VSS}
set rail_width 0.44
set strap_width 6.0
set strap_spacing 8.0
set strap_pitch 80.0
set rail_via_columns 2
set margin_strap_width 6.0
set die_strap_width 10.0
set die_strap_pitch 100.0
set die_strap_offset 30.0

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
  sg13g2_inv_1 1 sg13g2_buf_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_mux2_1 1 sg13g2_dfrbp_1 1
}
set spare_reach 150.0
set spare_margin 10.0
set spare_grid 20.0
# Depth from the port edge that the edge's clusters reach alone: the east margin, which holds the drain lanes
set spare_edge_depth $east_margin
# Spares, ties aside, against the placed cells without them, in percent
set spare_share {1.5 2.0}
# Share planned on the cells at placement, which grow by about a tenth to the final layout
set spare_plan_share 1.75
set spare_ports {dr_*}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# Placement
set place_density 0.55
set signal_layers Metal1-Metal5
set supply_layers {Metal1 TopMetal1 TopMetal2}

# Global route
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.15}
