# Partition abstract for the top

source flow/common.tcl
load_stage 6_detail_place

# Block every layer in use, so that the top routes around the partition
write_abstract_lef -bloat_occupied_layers $out/$level.lef
