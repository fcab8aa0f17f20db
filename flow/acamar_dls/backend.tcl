# Top back-end settings

# Cells
set dont_use_cells {
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
}

# Clock tree
set cts_cluster_size 8
# The builder spaces its buffers itself: a distance of 160 um gave the partition 20 levels and
# 1.6 ns of latency, against 6 levels and 1.2 ns without one.
set cts_buffer_distance ""
set cts_max_skew 0.1
set max_clock_fanout 8
set small_clock_buffer sg13g2_buf_4

# Clock offsets at the slow corner
set macro_clock_offset 0.3
set offset_buffers {sg13g2_buf_4 sg13g2_buf_8}
set offset_inverters {sg13g2_inv_4 sg13g2_inv_8}
set offset_max_slew 0.15
set restore_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set gate_restore_tolerance 0.05
set lockup_pattern scan_lockup_*
set lockup_clock_offset 0.0
# Gates of the drain lanes, which take the partitions' outputs and drive the ports
set lane_gates {g_drain*.u_clock_gate.u_cell}

# Repair
set slew_margin 30
set cap_margin 20
set setup_margin 0.05
# The specification's 5% of the period on memory paths, with 0.04 ns for the later wires
set macro_setup_margin 0.4
set hold_margin 0.03
set macro_hold_margin 0.1
# The tree's estimated wires put the top's long trunks up to 0.1 ns slower than extraction at the
# fast corner, more on the gated drain lanes' branches than on the partitions', and a repair there
# padded about 400 lane bits that met hold once routed. On the tree only hold misses over 0.15 ns
# are repaired, the macros' inputs aside, and the ECO repairs the rest on extracted wires.
set cts_hold_margin -0.15
# No extra hold from the ports: the flow counts port hold from sign-off's fast reference register
set port_hold_margin 0.0
set hold_aim -0.001

# Routing
# The top's detailed route takes minutes, so global routing keeps less margin than the partition's.
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.0 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set route_rounds 4

# Pins of the turned memories
set pin_escape_columns 4
set pin_escape_gap 0.6
set pin_escape_spacing {Metal2 0.22 Metal3 0.22 Via2 0.23}
set macro_metal1_strip 0.1

# ECO
# The tree stage's 0.05 ns and the 0.02 ns by which the layout and sign-off may differ on a port
# path, which counts from a reference register of each one's own choice
set eco_setup_margin 0.07
set eco_hold_margin 0.03
# Coupling inside the partitions on paths across their edges, which their views leave out
set block_late_derate 1.15
set tap_reach 150.0
set tap_min_gain 0.01
set tap_weights {slow 0.33 fast 1.0}
set tap_chains {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 {sg13g2_buf_2 sg13g2_buf_2} {sg13g2_buf_4 sg13g2_buf_4}}
set pin_driver_reach 20.0
set pin_buffer sg13g2_buf_2

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
