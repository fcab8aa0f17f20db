# Tool commands of the netlist checks

CHECK_THREADS ?= 2

# Four-state run of a testbench from unknown values
# The check script puts its file list, top module and seed in place of {files}, {top} and {seed}.
# Specify blocks stay off: the kit's cell models give only zero delays there, and the check script
# puts a delay of its own on every register output.
CHECK_SIMULATE_X = $(SIMULATOR) sim --threads $(CHECK_THREADS) -nospecify -f {files} --top {top} --seed {seed}

# $(call check_write_netlist,LOG) writes the netlist of a saved stage in the router (ODB and NETLIST
# in the environment)
check_write_netlist = $(PLACE_AND_ROUTE) -no_init -no_splash -exit -threads $(CHECK_THREADS) -log $(1) scripts/write_netlist.tcl

# Four-state run of the scan pattern harness on the flat netlists (same placeholders)
ATPG_SIMULATE = $(SIMULATOR) sim --threads $(ATPG_THREADS) -nospecify -f {files} --top {top} --seed {seed}
