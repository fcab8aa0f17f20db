# Netlist of a saved stage

source flow/common.tcl
set stage $::env(STAGE)
load_stage $stage

# Write the netlist under a new name and rename it at the end
write_verilog $out/$stage.v.new
file rename -force $out/$stage.v.new $out/$stage.v
puts "wrote $out/$stage.v"
