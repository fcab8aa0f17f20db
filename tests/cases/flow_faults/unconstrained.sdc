# Unconstrained endpoint

source constraints/dls_ring.sdc

# Drop the budget of one drain output
unset_output_delay -clock clk [get_ports dr_valid]
