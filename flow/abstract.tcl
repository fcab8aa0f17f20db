# Partition abstract and timing view for the top

source flow/common.tcl
load_stage 6_detail_place

# Block every layer in use, so that the top routes around the partition
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# Write the corner's timing view from placement, with ideal clocks
# Each corner has a session of its own, and the constraints are read without port drivers,
# whose delay would go into every arc.
read_constraints
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
