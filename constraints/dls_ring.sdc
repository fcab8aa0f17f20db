# dls_ring constraints

# Select the mode
# layout is the functional mode with scan_en left free, so that the layout flow also repairs the
# shift paths. shift times shift and capture cycles together at the test clock. capture times
# the at-speed capture cycle of scan test, launch on capture, and sign-off does not run it.
if {[info exists SIGNOFF_MODE]} {
    set sdc_mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    error "dls_ring.sdc: SIGNOFF_MODE is not set (func, shift, bist, layout or capture)"
}
if {$sdc_mode ni {func shift bist layout capture}} {
    error "dls_ring.sdc: unknown mode $sdc_mode"
}

# Register that holds the partition's BIST run flag
set bist_flag_register u_bist.bist_run_q

# Select the speed grade
# One layout serves two parts: 150 MHz and 140 MHz in func and bist. The grade comes from the Tcl
# or environment variable SPEED_GRADE; the layout flow and synthesis take 150.
if {[info exists SPEED_GRADE]} {
    set sdc_grade $SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
    set sdc_grade $::env(SPEED_GRADE)
} else {
    error "dls_ring.sdc: SPEED_GRADE is not set (150 or 140)"
}
if {$sdc_grade ni {150 140}} {
    error "dls_ring.sdc: unknown speed grade $sdc_grade"
}

# Core clock
if {$sdc_mode eq "shift"} {
    set clock_period 20.0
} elseif {$sdc_mode eq "capture" && [info exists ::env(CAPTURE_PERIOD)] && $::env(CAPTURE_PERIOD) ne ""} {
    # Time capture at the period in CAPTURE_PERIOD where it is set, such as a slower capture clock
    # of the test program.
    set clock_period $::env(CAPTURE_PERIOD)
    if {![string is double -strict $clock_period] || $clock_period <= 0} {
        error "dls_ring.sdc: CAPTURE_PERIOD $clock_period is not a period in ns"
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
        # Time scan_en for hold only. Its setup belongs to shift, where sign-off gives it 12 ns,
        # and not to the 3.0 ns budget of the functional cycle, in which scan_en stays low.
        set_false_path -setup -from [get_ports scan_en]
    }
    bist {
        # Hold scan shift off, as in functional use.
        set_case_analysis 0 [get_ports scan_en]
        # Hold test mode off, so that resets come from the synchronizer.
        set_case_analysis 0 [get_ports test_mode]
        set bist_flag_cells [get_cells -quiet [list $bist_flag_register ${bist_flag_register}\$*]]
        if {[llength $bist_flag_cells] != 1} {
            error "dls_ring.sdc: no single register $bist_flag_register for the BIST run flag"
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
        # Keep every other port at its functional budget, since each faces a register of the top
        # that launches and captures at speed in the same cycle. No BIST run flag is held, because
        # scan loads any state into it.
    }
}

# Drive and load every port
# The timing views are written without drivers (SDC_WITHOUT_DRIVERS=1), because a driver on the
# clock port adds its delay to every arc of the view.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)] || !$::env(SDC_WITHOUT_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets in ns from the mean clock arrival
# Every port faces a register at the top, across the spine or the east margin, and shares the
# period with it.
if {$sdc_mode eq "shift"} {
    set port_input 8.0
    set port_output 8.0
    set chain_input 8.0
    set chain_output 8.0
} else {
    set port_input 3.0
    set port_output 3.0
    # A chain runs from one partition's scan_out to the next one's scan_in across a 30 um
    # channel, so the two budgets share one period. scan_in feeds a lockup latch that closes at
    # the falling edge and gets the smaller share.
    set chain_input 2.0
    set chain_output 4.5
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Event bus and credits
set_input_delay {*}$outside -max $port_input [get_ports {ev_valid[*] ev_data[*] ev_tick}]
set_input_delay {*}$outside -min 0.0 [get_ports {ev_valid[*] ev_data[*] ev_tick}]
set_output_delay {*}$outside -max $port_output [get_ports {ev_credit[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ev_credit[*]}]

# Reset from the top's synchronizer
set_input_delay {*}$outside -max $port_input [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# BIST start and result
set_input_delay {*}$outside -max $port_input [get_ports bist_start]
set_input_delay {*}$outside -min 0.0 [get_ports bist_start]
set_output_delay {*}$outside -max $port_output [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail[*]}]

# Scan
set_input_delay {*}$outside -max $port_input [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $chain_input [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $chain_output [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Drain lane
set_output_delay {*}$outside -max $port_output [get_ports {dr_valid dr_word[*] dr_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dr_valid dr_word[*] dr_data[*]}]
