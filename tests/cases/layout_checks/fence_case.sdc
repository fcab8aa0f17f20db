# Memory fence case constraints

set sdc_mode $SIGNOFF_MODE
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold the test inputs off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Hold the BIST run flag in the wrong mode
# This is the fault of the case. func holds the flag on, which fences the functional side of
# memory_0, and bist leaves it free, so that side stays live where bist expects it fenced.
if {$sdc_mode eq "func"} {
    set_case_analysis 1 [get_pins bist_run_reg/Q]
}

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_input_delay -clock clk -max 1.0 [get_ports d_in]
set_input_delay -clock clk -min 0.0 [get_ports d_in]
set_output_delay -clock clk -max 1.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
set_load 0.020 [all_outputs]
