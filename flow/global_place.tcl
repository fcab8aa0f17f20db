# Global placement

source flow/common.tcl
load_stage 3_scan_swap
read_constraints
set_routing_layers -signal $signal_layers

# Buffer the ports
buffer_ports

global_placement -timing_driven -density $place_density

utilization
save_stage 4_global_place
