# Netlist of a saved stage

read_db $::env(ODB)
write_verilog $::env(NETLIST).new
file rename -force $::env(NETLIST).new $::env(NETLIST)
puts "wrote $::env(NETLIST) from $::env(ODB)"
