# Timing of one level, grade, mode and corner under given constraints

source scripts/flat_design.tcl
set level [setting HANDOFF_LEVEL]
set grade [setting HANDOFF_GRADE]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set sdc [setting HANDOFF_SDC]
set flow_folder [setting HANDOFF_FLOW build/flow]
set parasitics [setting HANDOFF_PARASITICS]
set block [setting HANDOFF_BLOCK ""]
set figures [setting HANDOFF_FIGURES]

# Check every input before reading any
source flow/$level/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {![dict exists $corner_views $corner]} {
  error "unknown corner $corner"
}
lassign [dict get $corner_views $corner] cell_corner macro_corner
set spef $parasitics/$cell_corner.spef
need_file $sdc "constraints"
need_file $flow_folder/$level/final.def "final layout of $level"
need_file $spef "parasitics of $level at $corner"
if {$block ne ""} {
  need_file $flow_folder/$block/$block.lef "abstract of $block"
  need_file $flow_folder/$block/${block}_$corner.lib "timing view of $block at $corner"
}

# Load the final layout at one corner, as sign-off does
# The cells are timed with the PDK's library, which sign-off reads.
read_liberty $views/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $kit_macros {
  read_liberty $views/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
if {$block ne ""} {
  read_liberty $flow_folder/$block/${block}_$corner.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $kit_macros {
  read_lef $views/sg13g2_sram/lef/$macro.lef
}
if {$block ne ""} {
  read_lef $flow_folder/$block/$block.lef
}
read_def $flow_folder/$level/final.def
puts "loaded $flow_folder/$level/final.def at $corner ($cell_corner, memories $macro_corner)"
read_spef $spef

# Read the constraints, stopping on any warning
# The grade and mode variables and the built tree matter only to the source constraints, which
# count the port budgets from this corner's mean clock arrival; the hand-off files name their pin.
set SPEED_GRADE $grade
set ::env(SPEED_GRADE) $grade
set SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
unset -nocomplain ::env(SDC_WITHOUT_DRIVERS)
tee -variable messages [list uplevel #0 [list source $sdc]]
set warnings [regexp -all -inline -line {^(?:\[WARNING [^\]]*\]|Warning:).*$} $messages]
foreach warning $warnings {
  puts "constraint fault: $warning"
}
if {[llength $warnings] > 0} {
  error "constraints $sdc: [llength $warnings] warnings while reading"
}
puts "constraints: $sdc in grade $grade, mode $mode"

# Time as sign-off does
# Clocks are propagated, on-chip variation takes the SDC's derates, and recovery, removal and
# clock gating checks count as setup and hold. The wires are read again after the constraints,
# because a load set after the first delay calculation is seen only on a fresh read.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef
set gaps [parasitic_gaps]
if {[llength $gaps] > 0} {
  puts "nets without parasitics: [llength $gaps], as [lrange $gaps 0 9]"
  error "[llength $gaps] loaded nets have no parasitics"
}
puts "parasitics: $spef, every loaded net annotated"

# Find the worst setup endpoint that is not a latch
# A lockup latch that borrows shows a slack of 0 and hides every other endpoint.
proc latch_pin {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  return [string match sg13g2_dl* [get_property $cell ref_name]]
}

proc worst_past_latches {} {
  set latches 0
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[latch_pin $pin]} {
      incr latches
      continue
    }
    return [list [get_full_name $pin] [get_full_name [get_property $path startpoint]] \
      [expr {[get_property $path slack]}] $latches]
  }
  error "no setup endpoint past $latches latches"
}

# Measure setup and hold
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
lassign [worst_past_latches] endpoint startpoint past_latches latches
puts [format "setup %.6f ns, hold %.6f ns, setup past %d latches %.6f ns from %s to %s" \
  $setup $hold $latches $past_latches $startpoint $endpoint]
set periods {}
foreach clock [all_clocks] {
  lappend periods [get_full_name $clock] [format %.6f [get_property $clock period]]
}
set references {}
if {[info exists ::outside] && [set at [lsearch -exact $::outside -reference_pin]] >= 0} {
  set references [list [get_full_name [lindex $::outside $at+1]]]
}
write_figures $figures [list level [json_string $level] grade [json_string $grade] mode [json_string $mode] \
  corner [json_string $corner] sdc [json_string $sdc] setup_ns [format %.6f $setup] hold_ns [format %.6f $hold] \
  setup_past_latches_ns [format %.6f $past_latches] latches_ahead $latches \
  setup_past_latches_endpoint [json_string $endpoint] setup_past_latches_startpoint [json_string $startpoint] \
  source_reference_pins [json_list $references] clock_periods_ns [json_object $periods]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
