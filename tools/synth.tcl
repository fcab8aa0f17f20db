# Synthesis of one level
lassign $argv level output sources threads
set boxes [lrange $argv 4 end]

# Load the slow corner, cells first since the first library sets the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar cells that synthesis must not pick
# Scan flip-flops and lockup latches come with scan insertion, delay cells with hold repair, and
# clock gates only from the RTL's wrapper, which stays as instantiated.
set_dont_use {
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_dlygate4sd*
    sg13g2_sdf*
    sg13g2_lgcp_1 sg13g2_slgcp_1
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $threads

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Read the sources of this level
set files {}
set options {}
set stream [open $sources]
foreach line [split [read $stream] \n] {
    lassign $line kind value
    switch -- $kind {
        file { lappend files $value }
        include { lappend options -include $value }
        define { lappend options -define $value }
    }
}
close $stream
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl -top $level {*}$options {*}$files

# Time the functional mode, which covers the BIST paths too
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build, keeping the inner stages for the equivalence check
synthesize -stages $output/stages
write_netlist $output/synth.v.new
write_register_record $output/registers.tsv

# Report
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_estimate > $output/estimate.txt
report_checks -path_count 20 > $output/paths.txt
report_check_types -violators > $output/design_rules.txt

# Count cells by kind
set cells [get_cells *]
set area 0.0
set counts [dict create cells 0 buffers 0 inverters 0 registers 0 clock_gates 0 macros 0 partitions 0 ties 0]
set areas [dict create buffers 0.0 macros 0.0]
set registers [all_registers -cells -edge_triggered]
foreach cell $cells {
    set master [get_property $cell ref_name]
    set size [get_property $cell area]
    if {$size eq ""} {
        set size 0.0
    }
    set area [expr {$area + $size}]
    dict incr counts cells
    if {$master in $boxes} {
        dict incr counts partitions
    } elseif {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $size}]
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
        dict set areas buffers [expr {[dict get $areas buffers] + $size}]
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match sg13g2_*lgcp_* $master]} {
        dict incr counts clock_gates
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    }
}
foreach cell $registers {
    if {![get_property $cell is_macro] && [get_property $cell ref_name] ni $boxes} {
        dict incr counts registers
    }
}
set stream [open $output/summary.txt w]
puts $stream [format "%-40s %s" level $level]
puts $stream [format "%-40s %d" cells [dict get $counts cells]]
puts $stream [format "%-40s %d" cells_without_buffers [expr {[dict get $counts cells] - [dict get $counts buffers]}]]
puts $stream [format "%-40s %d" buffers [dict get $counts buffers]]
puts $stream [format "%-40s %d" inverters [dict get $counts inverters]]
puts $stream [format "%-40s %d" flip_flops [dict get $counts registers]]
puts $stream [format "%-40s %d" clock_gates [dict get $counts clock_gates]]
puts $stream [format "%-40s %d" tie_cells [dict get $counts ties]]
puts $stream [format "%-40s %d" macros [dict get $counts macros]]
puts $stream [format "%-40s %d" partitions [dict get $counts partitions]]
puts $stream [format "%-40s %.1f" area_um2 $area]
puts $stream [format "%-40s %.1f" standard_cell_area_um2 [expr {$area - [dict get $areas macros]}]]
puts $stream [format "%-40s %.1f" standard_cell_area_without_buffers_um2 [expr {$area - [dict get $areas macros] - [dict get $areas buffers]}]]
puts $stream [format "%-40s %.3f" worst_slack_ideal_clock_ns [worst_slack -max]]
puts $stream [format "%-40s %.3f" total_negative_slack_ideal_clock_ns [total_negative_slack -max]]
close $stream
puts "synthesis of $level done: [dict get $counts cells] cells, [dict get $counts registers] flip-flops, worst slack [format %.3f [worst_slack -max]] ns"

# Replace the netlist in one step, so a layout run never reads a half-written file
file rename -force $output/synth.v.new $output/synth.v
