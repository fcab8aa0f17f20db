# Crosstalk case constraints

# Period met with coupling counted once (2.2 ns: +0.30 ns), missed with it counted twice (-0.39 ns)
create_clock -name clk -period $::env(XTALK_CASE_PERIOD) [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_input_delay -clock clk 0.0 [get_ports {rst_n v_in a_in}]
set_output_delay -clock clk 0.0 [all_outputs]
set_load 0.020 [all_outputs]
