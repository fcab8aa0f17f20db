# Noise case constraints

# Core clock
create_clock -name clk -period 5.0 [get_ports clk]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.005 [all_outputs]

# Launch the aggressor just before the capture edge, so that it switches while the data is sampled
set_input_delay -clock clk -max 4.9 [get_ports aggr_in]
set_input_delay -clock clk -min 4.8 [get_ports aggr_in]
set_input_delay -clock clk -max 1.0 [get_ports {d_in rst_n}]
set_input_delay -clock clk -min 0.5 [get_ports {d_in rst_n}]
set_output_delay -clock clk 1.0 [get_ports {q_out sink_out}]
