# Memory path case constraints

# Clock too fast for a read, so that the read paths miss their margin
create_clock -name clk -period 5.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the test inputs off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set data_inputs [get_ports {men d_in}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_input_delay -clock clk -max 1.0 $data_inputs
set_input_delay -clock clk -min 0.0 $data_inputs
set_output_delay -clock clk -max 1.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
set_load 0.020 [all_outputs]
