# acamar_dls constraints

# Select the mode
# layout is the functional mode with scan_en left free, so that the layout flow also repairs the
# shift paths. shift times shift and capture cycles together at the test clock. capture times
# the at-speed capture cycle of scan test, launch on capture, and sign-off does not run it.
if {[info exists SIGNOFF_MODE]} {
    set sdc_mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    error "acamar_dls.sdc: SIGNOFF_MODE is not set (func, shift, bist, layout or capture)"
}
if {$sdc_mode ni {func shift bist layout capture}} {
    error "acamar_dls.sdc: unknown mode $sdc_mode"
}

# Register that holds the BIST run flag of the top
set bist_flag_register u_bist_ctrl.bist_run_q

# Select the speed grade
# One layout serves two parts: 150 MHz and 140 MHz in func and bist. The grade comes from the Tcl
# or environment variable SPEED_GRADE; the layout flow and synthesis take 150.
if {[info exists SPEED_GRADE]} {
    set sdc_grade $SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
    set sdc_grade $::env(SPEED_GRADE)
} else {
    error "acamar_dls.sdc: SPEED_GRADE is not set (150 or 140)"
}
if {$sdc_grade ni {150 140}} {
    error "acamar_dls.sdc: unknown speed grade $sdc_grade"
}

# Core clock
if {$sdc_mode eq "shift"} {
    set clock_period 20.0
} elseif {$sdc_mode eq "capture" && [info exists ::env(CAPTURE_PERIOD)] && $::env(CAPTURE_PERIOD) ne ""} {
    # Time capture at the period in CAPTURE_PERIOD where it is set, such as a slower capture clock
    # of the test program.
    set clock_period $::env(CAPTURE_PERIOD)
    if {![string is double -strict $clock_period] || $clock_period <= 0} {
        error "acamar_dls.sdc: CAPTURE_PERIOD $clock_period is not a period in ns"
    }
} elseif {$sdc_grade eq "150"} {
    set clock_period 6.666
} else {
    set clock_period 7.142
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test inputs by mode
switch -- $sdc_mode {
    func {
        # Hold scan shift off, as in functional use.
        set_case_analysis 0 [get_ports scan_en]
        # Hold test mode off, so that resets come from the synchronizer.
        set_case_analysis 0 [get_ports test_mode]
    }
    layout {
        # Hold test mode off, so that resets come from the synchronizer; scan_en stays free.
        set_case_analysis 0 [get_ports test_mode]
        # Time scan_en's setup over two functional cycles, and its hold at the first edge.
        # scan_en changes only at the test clock, where shift gives it 20.0 - 8.0 = 12.0 ns. Two
        # cycles at 150 MHz less the 3.9 ns input budget leave 9.4 ns, so a tree that the layout
        # repairs to this also meets shift, which sign-off times without an exception. Within one functional
        # cycle no tree across the die meets the budget, and with no setup check at all the tree
        # into the partitions grew to 8.1 ns and missed shift by 1.36 ns.
        set_multicycle_path -setup 2 -from [get_ports scan_en]
        set_multicycle_path -hold 1 -from [get_ports scan_en]
    }
    bist {
        # Hold scan shift off, as in functional use.
        set_case_analysis 0 [get_ports scan_en]
        # Hold test mode off, so that resets come from the synchronizer.
        set_case_analysis 0 [get_ports test_mode]
        set bist_flag_cells [get_cells -quiet [list $bist_flag_register ${bist_flag_register}\$*]]
        if {[llength $bist_flag_cells] != 1} {
            error "acamar_dls.sdc: no single register $bist_flag_register for the BIST run flag"
        }
        set bist_flag_name [get_full_name [lindex $bist_flag_cells 0]]
        # Hold the BIST run flag on, so that the fenced functional paths drop out and the march
        # engines' own paths are timed.
        set_case_analysis 1 [get_pins $bist_flag_name/Q]
        set bist_flag_inverted [get_pins -quiet $bist_flag_name/Q_N]
        if {[llength $bist_flag_inverted]} {
            # Hold the run flag's complement output off to match.
            set_case_analysis 0 $bist_flag_inverted
        }
    }
    shift {
        # Leave scan_en free, so that both shift and capture cycles are timed.
        # Hold test mode on, as through shift and capture.
        set_case_analysis 1 [get_ports test_mode]
        # Hold the reset inactive. In test mode it reaches every register's asynchronous reset
        # directly, and chip test keeps it high through shift and capture.
        set_case_analysis 1 [get_ports rst_n]
    }
    capture {
        # Hold scan shift off, as between the launch and capture pulses.
        set_case_analysis 0 [get_ports scan_en]
        # Hold test mode on, so that resets bypass the synchronizer.
        set_case_analysis 1 [get_ports test_mode]
        # Hold the reset inactive, as chip test keeps it high through shift and capture.
        set_case_analysis 1 [get_ports rst_n]
        # No BIST run flag is held, because scan loads any state into it.
    }
}

# Drive and load every port
# The block's timing views are written without drivers (SDC_WITHOUT_DRIVERS=1), because a driver
# on the clock port adds its delay to every arc of the view.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)] || !$::env(SDC_WITHOUT_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets in ns from the mean clock arrival
if {$sdc_mode eq "shift"} {
    set link_input 8.0
    set link_output 8.0
    set core_input 8.0
    set core_output 8.0
    set other_input 8.0
    set other_output 8.0
} else {
    set link_input 3.9
    set link_output 3.6
    set core_input 3.2
    set core_output 2.9
    set other_input 3.9
    set other_output 3.6
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Router input link
set_input_delay {*}$outside -max $link_input [get_ports {rtin_valid rtin_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rtin_valid rtin_data[*]}]
set_output_delay {*}$outside -max $link_output [get_ports rtin_ready]
set_output_delay {*}$outside -min 0.0 [get_ports rtin_ready]

# Return link
set_output_delay {*}$outside -max $link_output [get_ports {rtout_valid rtout_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {rtout_valid rtout_data[*]}]
set_input_delay {*}$outside -max $link_input [get_ports rtout_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rtout_ready]

# Tick and feedback from the neuron core
set_input_delay {*}$outside -max $core_input [get_ports {tick fb_valid fb_synapse[*] fb_later}]
set_input_delay {*}$outside -min 0.0 [get_ports {tick fb_valid fb_synapse[*] fb_later}]
set_output_delay {*}$outside -max $core_output [get_ports fb_ready]
set_output_delay {*}$outside -min 0.0 [get_ports fb_ready]

# Drain lanes to the neuron core
set_output_delay {*}$outside -max $core_output [get_ports {dr_valid[*] dr_word[*] dr_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dr_valid[*] dr_word[*] dr_data[*]}]

# Reset
set_input_delay {*}$outside -max $other_input [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $other_input [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $other_output [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {$sdc_mode ne "shift"} {
    # Leave the setup of scan_in to shift. Each scan_in reaches only the lockup latch that opens
    # chain k of partition 0, which drives only a scan flip-flop's scan data pin, so with scan_en
    # low nothing captures it (scripts/check_floorplan.py traces every chain with one sink a net).
    # The latch closes half a cycle after the edge, before the 3.9 ns input budget ends.
    set_false_path -setup -from [get_ports {scan_in[*]}]
}
