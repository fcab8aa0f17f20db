# Clock tree and timing repair

source flow/backend_common.tcl
load_corners 6_detail_place 0
estimate_parasitics -placement

# Build the tree
# The kit's fanout limit of 8 binds the leaves, and the skew bound keeps the builder from spending
# skew on timing.
set tree_options [list -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew]
if {$cts_buffer_distance ne ""} {
  lappend tree_options -distance_between_buffers $cts_buffer_distance
}
# Hold the clock gates in place through the stage: the repairs and the placement's improvement
# weigh no clock net, and at the top they once moved a drain lane's gate 1,200 um away from its
# 129 registers and out of its spares' reach
set held_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held_gates [$inst getName]
  }
}
clock_tree_synthesis {*}$tree_options
buffer_bare_clock_nets $small_clock_buffer
report_cts -out_file $out/7_cts_tree.rpt

# Count the port budgets from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Clock the partitions in step with the level's registers
if {[llength $::env(BLOCK_LIBS)] > 0} {
  align_partition_clocks slow
}
if {$lane_gates ne ""} {
  align_lane_gates $lane_gates slow
}

# Clock the macros early and the lockup latches apart
advance_macro_clocks $macro_clock_offset slow
if {$lockup_clock_offset != 0} {
  offset_register_clocks $lockup_pattern $lockup_clock_offset slow
}
detailed_placement
estimate_parasitics -placement
read_constraints
report_clock_latency
report_clock_skew

# Repair slew, load and fanout, then setup and hold at both corners
# The margins cover long nets, whose slew read over half as much again at sign-off as here.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_setup $setup_margin $macro_setup_margin
set before_hold {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_hold $cts_hold_margin [expr {$hold_margin + $macro_hold_margin - $cts_hold_margin}]
count_new_cells $before_hold 7_cts_hold_cells

detailed_placement
improve_placement
foreach name $held_gates {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -placement

# Report the figures
report_offsets 7_cts
timing_summary 7_cts
worst_paths 10
utilization
save_stage 7_cts
