# Partition settings with a small bad layout

set kit_macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set utilization 56.0
set utilization_tolerance 1.0
set macro_halo 10.0
set pin_halo 0.0
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set bank_index {bank_(\d+)}
set bank_facing {top bottom top bottom}
set bank_channel 100.0
set pins_west {clk scan_* ev_tick}
set pins_east {dr_*}
set west_pin_span 200.0
set scan_chains 2
set scan_balance 10.0
set scan_lockup sg13g2_dlhq_1
set scan_enable_fanout 8
set signal_layers Metal1-Metal5
set supply_layers {Metal1 Metal5 TopMetal1}
