# Global and detailed routing

source flow/backend_common.tcl
load_corners 7_cts 1 placement
set block [ord::get_db_block]

# Set the global-route capacity of each layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep Metal1 off the memories' edges
if {$macro_metal1_strip > 0} {
  keep_metal1_off_macros $macro_metal1_strip
}

# Protect the partitions' pins with antenna diodes
# The top's checker sees a partition only through its abstract, and the kit's deck sees the top's
# long wires reach gates inside it: a diode at each pin and at each gate that a partition drives
# guards both sides.
if {[llength $::env(BLOCK_LEFS)] > 0} {
  protect_block_pins $antenna_cell
  detailed_placement
  global_connect
  check_supply_pins
}

# Lead the turned memories' pins out to Metal3 tracks
if {$pin_escape_columns > 0} {
  set left_over [escape_macro_pins $pin_escape_gap $pin_escape_columns $pin_escape_spacing]
  puts "pins left to the router: $left_over"
}

global_route -guide_file $out/8_route.guide -congestion_report_file $out/8_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
timing_summary 8_global_route

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

route_rounds 8_route
check_supply_pins
save_stage 8_route

# Report the figures on extracted wires
extract_corners
read_constraints
timing_summary 8_route
worst_paths 10
utilization
