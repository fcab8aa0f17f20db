# acamar_dls constraints, speed grade 150 MHz, mode func, with a late router input link
# Copy of the file that scripts/handoff_sdc.tcl generated from constraints/acamar_dls.sdc for grade
# 150, mode func at the slow corner on the final layout that carries both speed grades, as a bad
# case: the maximum input delay of rtin_valid and rtin_data is 4.9 ns instead of 3.9 ns, so the
# hand-off check must fail at the slow corner. Its reference register is that layout's, so write the
# case again after a layout change.

# Core clock
create_clock -name clk -period 6.666 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
# Time the clock through the built tree
set_propagated_clock [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test inputs by mode
# Hold scan shift off, as in functional use.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so that resets come from the synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets in ns from the mean clock arrival
# The reference pin is the clock pin of the register whose clock arrival lies nearest the mean
# at the slow corner of the extracted final layout, as sign-off takes it.

# Router input link
# Raise the link budget by 1 ns for the bad case
set_input_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -max 4.9 \
    [get_ports {rtin_valid rtin_data[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -min 0.0 \
    [get_ports {rtin_valid rtin_data[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -max 3.6 \
    [get_ports rtin_ready]
set_output_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -min 0.0 \
    [get_ports rtin_ready]

# Return link
set_output_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -max 3.6 \
    [get_ports {rtout_valid rtout_data[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -min 0.0 \
    [get_ports {rtout_valid rtout_data[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -max 3.9 \
    [get_ports rtout_ready]
set_input_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -min 0.0 \
    [get_ports rtout_ready]

# Tick and feedback from the neuron core
set_input_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -max 3.2 \
    [get_ports {tick fb_valid fb_synapse[*] fb_later}]
set_input_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -min 0.0 \
    [get_ports {tick fb_valid fb_synapse[*] fb_later}]
set_output_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -max 2.9 \
    [get_ports fb_ready]
set_output_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -min 0.0 \
    [get_ports fb_ready]

# Drain lanes to the neuron core
set_output_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -max 2.9 \
    [get_ports {dr_valid[*] dr_word[*] dr_data[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -min 0.0 \
    [get_ports {dr_valid[*] dr_word[*] dr_data[*]}]

# Reset
set_input_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -max 3.9 \
    [get_ports rst_n]
set_input_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -min 0.0 \
    [get_ports rst_n]

# Scan
set_input_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -max 3.9 \
    [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -min 0.0 \
    [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -max 3.6 \
    [get_ports {scan_out[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_slot_xbar.g_partition[1].lane_q[0][6]$_DFFE_PP_/CLK}] -min 0.0 \
    [get_ports {scan_out[*]}]
# Leave the setup of scan_in to shift. Each scan_in reaches only the lockup latch that opens
# chain k of partition 0, which drives only a scan flip-flop's scan data pin, so with scan_en
# low nothing captures it (scripts/check_floorplan.py traces every chain with one sink a net).
# The latch closes half a cycle after the edge, before the 3.9 ns input budget ends.
set_false_path -setup -from [get_ports {scan_in[*]}]
