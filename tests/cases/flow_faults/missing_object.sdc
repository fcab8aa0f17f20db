# Constraint that matches nothing

source constraints/dls_ring.sdc

# Name a bus that the partition does not have
set_input_delay -clock clk -max 3.0 [get_ports {ev_date[*]}]
