# Abstract and timing views of a level from its final layout

source flow/common.tcl
load_stage final

# Block every layer in use, so that the top routes around the partition
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# Write the corner's timing view on extracted wires, with the built tree
# Each corner has a session of its own, and the constraints are read without port drivers,
# whose delay would go into every arc.
set ::clock_tree_built 1
read_constraints
extract_corners
read_constraints

# Give scan_en its own setup and hold arcs back
# The layout's constraints move or drop its setup check, but the level above times it in shift,
# where scan_en is free.
unset_path_exceptions -from [get_ports scan_en]
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
report_clock_latency

# Write the mean clock arrival at the registers, which the level above clocks its lanes to
set file [open $out/${level}_clock_$corner.txt w]
puts $file [format "%.4f" [mean_clock_arrival clk]]
close $file
