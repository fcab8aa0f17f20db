# Timing of one level alone

source scripts/flat_design.tcl
set level [setting LAYOUT_TOP]
set mode [setting LAYOUT_MODE]
set corner [setting LAYOUT_CORNER]
set corner_name [setting LAYOUT_CORNER_NAME]
set layout [setting LAYOUT_DEF_TOP]
set parasitics [setting LAYOUT_SPEF_TOP]
set loop_from [setting LAYOUT_LOOP_FROM ""]
set loop_others [setting LAYOUT_LOOP_OTHERS ""]
set loop_to [setting LAYOUT_LOOP_TO ""]

# Time recovery, removal and clock gating checks with on-chip variation
# The worst slacks of sign-off count these checks, so they are set here whatever the defaults.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
load_flat $mode $corner
set_operating_conditions -analysis_type on_chip_variation

# Give the slack, startpoint and endpoint of the worst of some paths
proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return [list null "" ""]
  }
  set path [lindex $paths 0]
  return [list [figure [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Keep the least of figures, with the name that goes with it
proc keep_least {variable value name} {
  upvar $variable least
  if {$value eq "null"} {
    return
  }
  if {[lindex $least 0] eq "null" || $value < [lindex $least 0]} {
    set least [list $value $name]
  }
}

# Read how long a latch borrows and may borrow
# The timer gives the borrowed time only in the text of a latch's setup report.
proc latch_borrow {latch} {
  tee -variable text -quiet [list report_checks -to $latch/D -path_delay max -format full -digits 6]
  if {[string match "*No paths found*" $text]} {
    return [list null null]
  }
  if {![regexp -line {^\s*actual time borrow\s+(-?[0-9.]+)\s*$} $text -> actual]
      || ![regexp -line {^\s*max time borrow\s+(-?[0-9.]+)\s*$} $text -> limit]} {
    puts $text
    error "no time borrowing in the setup report of $latch"
  }
  return [list [figure $actual] [figure $limit]]
}

# Tell a pin of a latch from others
# Lockup latches count by name, whatever their cell.
proc latch_cell_pin {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return 0
  }
  return [expr {[latch_pin $pin] || [dict exists $::latch_names [get_full_name [get_cells -of_objects $pin]]]}]
}

# Tell a functional endpoint from a scan or latch pin
proc functional_end {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return [expr {![regexp {^scan_out(\[[0-9]+\])?$} $name]}]
  }
  if {[latch_cell_pin $pin]} {
    return 0
  }
  set port [get_property $pin lib_pin_name]
  return [expr {$port ni {SCD SCE scan_en} && ![regexp {^scan_in(\[[0-9]+\])?$} $port]}]
}

# Give the worst functional path of one side
# Endpoints behind a latch are searched from their other startpoints only.
proc functional_worst {side clear_ends behind_starts behind_ends} {
  set check [dict get {max setup min hold} $side]
  set searches {}
  if {[llength $clear_ends] > 0} {
    lappend searches [list -to $clear_ends]
  }
  if {[llength $behind_starts] > 0} {
    lappend searches [list -from $behind_starts -to $behind_ends]
  }
  set worst [list null "" ""]
  foreach search $searches {
    set found [worst_path $side {*}$search]
    if {[lindex $found 0] ne "null" && ([lindex $worst 0] eq "null" || [lindex $found 0] < [lindex $worst 0])} {
      set worst $found
    }
  }
  lassign $worst slack start
  if {$slack eq "null"} {
    error "no functional endpoint of $::level is timed for $check in mode $::mode"
  }
  set start_pin [get_pins -quiet $start]
  if {[llength $start_pin] == 1 && [latch_cell_pin $start_pin]} {
    error "the worst functional $check path starts at the latch pin $start"
  }
  return $worst
}

# Measure the worst slacks of every check
set setup_all [figure [expr {[sta::worst_slack_cmd max] * 1e9}] 6]
set hold_all [figure [expr {[sta::worst_slack_cmd min] * 1e9}] 6]
puts "worst slack: setup $setup_all ns, hold $hold_all ns"

# Find the worst setup endpoint that is not a latch
lassign [worst_end max] past_end past_slack latches_ahead past_start
puts "setup past the latches: $past_slack ns, from $past_start to $past_end, behind $latches_ahead latch endpoints"

# Check that every lockup latch is a latch
set lockups [lsort [lmap cell [get_cells -quiet scan_lockup_*] { get_full_name $cell }]]
if {[llength $lockups] == 0} {
  error "no lockup latch scan_lockup_* in $level"
}
foreach latch $lockups {
  if {![latch_pin [get_pins $latch/D]]} {
    error "$latch is a [get_property [get_cells $latch] ref_name], not a latch"
  }
}
set other_latches 0
foreach pin [get_pins -quiet */D] {
  if {[latch_pin $pin] && [get_full_name [get_cells -of_objects $pin]] ni $lockups} {
    incr other_latches
  }
}
puts "lockup latches: [llength $lockups], other latches: $other_latches"

# Measure each lockup latch: borrowing, paths into it and paths launched from it
set entries {}
set borrow_most {null ""}
set headroom_least {null ""}
set into_setup_least {null ""}
set into_hold_least {null ""}
set out_setup_least {null ""}
set out_hold_least {null ""}
puts [format "%-16s %8s %8s %8s %8s %8s %8s  %s" latch borrow limit "in setup" "in hold" "out setup" "out hold" \
  "worst setup endpoint after the latch"]
foreach latch $lockups {
  lassign [latch_borrow $latch] borrow limit
  set headroom null
  if {$borrow ne "null"} {
    set headroom [figure [expr {$limit - $borrow}]]
  }
  lassign [worst_path max -to $latch/D] into_setup into_setup_start
  lassign [worst_path min -to $latch/D] into_hold into_hold_start
  lassign [worst_path max -through $latch/Q] out_setup - out_setup_end
  lassign [worst_path min -through $latch/Q] out_hold - out_hold_end
  puts [format "%-16s %8s %8s %8s %8s %8s %8s  %s" $latch $borrow $limit $into_setup $into_hold $out_setup $out_hold \
    $out_setup_end]
  if {$borrow ne "null" && ([lindex $borrow_most 0] eq "null" || $borrow > [lindex $borrow_most 0])} {
    set borrow_most [list $borrow $latch]
  }
  keep_least headroom_least $headroom $latch
  keep_least into_setup_least $into_setup $into_setup_start
  keep_least into_hold_least $into_hold $into_hold_start
  keep_least out_setup_least $out_setup $out_setup_end
  keep_least out_hold_least $out_hold $out_hold_end
  lappend entries [json_object [list name [json_string $latch] borrow_ns $borrow borrow_limit_ns $limit \
    borrow_headroom_ns $headroom into_setup_ns $into_setup into_setup_start [json_string $into_setup_start] \
    into_hold_ns $into_hold into_hold_start [json_string $into_hold_start] \
    out_setup_ns $out_setup out_setup_end [json_string $out_setup_end] \
    out_hold_ns $out_hold out_hold_end [json_string $out_hold_end]]]
}

# Measure the scan paths
# They end at the flip-flops' scan data pins and, at the top, at the partitions' scan inputs.
set scan_pins [get_pins -quiet {*/SCD */scan_in*}]
if {[llength $scan_pins] == 0} {
  error "no scan data pin in $level"
}
lassign [worst_path max -to $scan_pins] scan_setup scan_setup_start scan_setup_end
lassign [worst_path min -to $scan_pins] scan_hold scan_hold_start scan_hold_end
puts "scan paths into [llength $scan_pins] pins: setup $scan_setup ns at $scan_setup_end, hold $scan_hold ns at $scan_hold_end"

# Find the functional endpoints
# Scan data and scan enable pins, the partitions' scan inputs, the scan outputs and every latch pin
# are left out. Everything else counts, whatever the mode's case analysis leaves timed.
set latch_cells [concat [all_registers -level_sensitive] [get_cells $lockups]]
set latch_names [dict create]
foreach cell $latch_cells {
  dict set latch_names [get_full_name $cell] 1
}

set endpoints [sta::endpoints]
set functional_ends {}
foreach pin $endpoints {
  if {[functional_end $pin]} {
    lappend functional_ends $pin
  }
}
if {[llength $functional_ends] == 0} {
  error "no functional endpoint among the [llength $endpoints] endpoints of $level"
}

# Split off the functional endpoints that a latch reaches
# Paths launched by a latch do not count, so these endpoints are timed from their other startpoints.
set latch_outputs [get_pins -quiet -of_objects $latch_cells -filter "direction == output"]
set latch_reach [dict create]
if {[llength $latch_outputs] > 0} {
  foreach pin [get_fanout -from $latch_outputs -endpoints_only -flat -trace_arcs all] {
    dict set latch_reach [get_full_name $pin] 1
  }
}
set clear_ends {}
set behind_ends {}
foreach pin $functional_ends {
  if {[dict exists $latch_reach [get_full_name $pin]]} {
    lappend behind_ends $pin
  } else {
    lappend clear_ends $pin
  }
}
set behind_starts {}
if {[llength $behind_ends] > 0} {
  foreach pin [get_fanin -to $behind_ends -startpoints_only -flat -trace_arcs all] {
    if {![latch_cell_pin $pin]} {
      lappend behind_starts $pin
    }
  }
}
puts "functional endpoints: [llength $functional_ends] of [llength $endpoints],\
  [llength $behind_ends] of them behind a latch"

# Measure the worst functional paths of each side
lassign [functional_worst max $clear_ends $behind_starts $behind_ends] \
  functional_setup functional_setup_start functional_setup_end
lassign [functional_worst min $clear_ends $behind_starts $behind_ends] \
  functional_hold functional_hold_start functional_hold_end
puts "functional setup: $functional_setup ns, from $functional_setup_start to $functional_setup_end"
puts "functional hold: $functional_hold ns, from $functional_hold_start to $functional_hold_end"

# Measure the accumulate loop, from the read and forwarding registers to the write data
set loop_setup null
set loop_start ""
set loop_end ""
set others_setup null
set others_start ""
set others_end ""
if {$loop_from ne ""} {
  set loop_starts [get_cells -quiet $loop_from]
  set loop_ends [get_pins -quiet $loop_to]
  if {[llength $loop_starts] == 0 || [llength $loop_ends] == 0} {
    error "accumulate loop: [llength $loop_starts] registers match {$loop_from}, [llength $loop_ends] pins match {$loop_to}"
  }
  lassign [worst_path max -from $loop_starts -to $loop_ends] loop_setup loop_start loop_end
  puts "accumulate loop from [llength $loop_starts] registers to [llength $loop_ends] pins: setup $loop_setup ns,\
    from $loop_start to $loop_end"
  if {$loop_others ne ""} {
    set other_starts [get_cells -quiet $loop_others]
    if {[llength $other_starts] == 0} {
      error "accumulate loop: no register matches {$loop_others}"
    }
    lassign [worst_path max -from $other_starts -to $loop_ends] others_setup others_start others_end
    puts "accumulate loop from [llength $other_starts] other registers of its stage: setup $others_setup ns,\
      from $others_start to $others_end"
  }
  if {$loop_setup eq "null"} {
    error "accumulate loop: no timed path"
  }
}

# Name the cell library that was read
set cell_library [lmap library [get_libs -quiet sg13g2_stdcell_*] { get_property $library filename }]
if {[llength $cell_library] != 1} {
  error "expected one standard-cell library, read {$cell_library}"
}
puts "cell library: $cell_library"

# Write the figures
write_figures [setting LAYOUT_FIGURES] [list level [json_string $level] mode [json_string $mode] \
  corner [json_string $corner] corner_name [json_string $corner_name] \
  layout [json_string $layout] parasitics [json_string $parasitics] \
  cell_library [json_string $cell_library] parasitic_gaps $::parasitic_gap_count \
  setup_ns $setup_all hold_ns $hold_all \
  endpoints [llength $endpoints] functional_endpoints [llength $functional_ends] \
  functional_behind_latches [llength $behind_ends] \
  functional_setup_ns $functional_setup functional_setup_start [json_string $functional_setup_start] \
  functional_setup_end [json_string $functional_setup_end] \
  functional_hold_ns $functional_hold functional_hold_start [json_string $functional_hold_start] \
  functional_hold_end [json_string $functional_hold_end] \
  setup_past_latches_ns $past_slack setup_past_latches_start [json_string $past_start] \
  setup_past_latches_end [json_string $past_end] latch_endpoints_ahead $latches_ahead \
  lockup_latches [llength $lockups] other_latches $other_latches \
  borrow_max_ns [lindex $borrow_most 0] borrow_max_latch [json_string [lindex $borrow_most 1]] \
  borrow_headroom_ns [lindex $headroom_least 0] borrow_headroom_latch [json_string [lindex $headroom_least 1]] \
  into_latch_setup_ns [lindex $into_setup_least 0] into_latch_setup_start [json_string [lindex $into_setup_least 1]] \
  into_latch_hold_ns [lindex $into_hold_least 0] into_latch_hold_start [json_string [lindex $into_hold_least 1]] \
  after_latch_setup_ns [lindex $out_setup_least 0] after_latch_setup_end [json_string [lindex $out_setup_least 1]] \
  after_latch_hold_ns [lindex $out_hold_least 0] after_latch_hold_end [json_string [lindex $out_hold_least 1]] \
  scan_pins [llength $scan_pins] scan_setup_ns $scan_setup scan_setup_start [json_string $scan_setup_start] \
  scan_setup_end [json_string $scan_setup_end] scan_hold_ns $scan_hold scan_hold_start [json_string $scan_hold_start] \
  scan_hold_end [json_string $scan_hold_end] \
  loop_measured [expr {$loop_from ne "" ? "true" : "false"}] loop_setup_ns $loop_setup \
  loop_start [json_string $loop_start] loop_end [json_string $loop_end] \
  loop_others_setup_ns $others_setup loop_others_start [json_string $others_start] \
  loop_others_end [json_string $others_end] latches [json_array $entries]]

# Show the worst paths
puts "\nWorst setup path past the latches"
report_checks -path_delay max -to $past_end -format full_clock_expanded -digits 3 -fields {cap slew fanout}
puts "\nWorst functional setup path"
report_checks -path_delay max -from $functional_setup_start -to $functional_setup_end -format full_clock_expanded \
  -digits 3 -fields {cap slew fanout}
puts "\nWorst functional hold path"
report_checks -path_delay min -from $functional_hold_start -to $functional_hold_end -format full_clock_expanded \
  -digits 3 -fields {cap slew fanout}
puts "\nWorst setup path after a lockup latch"
report_checks -path_delay max -through [get_pins [lmap latch $lockups { string cat $latch /Q }]] \
  -format full_clock_expanded -digits 3 -fields {cap slew fanout}
puts "\nWorst hold path after a lockup latch"
report_checks -path_delay min -through [get_pins [lmap latch $lockups { string cat $latch /Q }]] \
  -format full_clock_expanded -digits 3 -fields {cap slew fanout}
if {$loop_from ne ""} {
  puts "\nWorst setup path of the accumulate loop"
  report_checks -path_delay max -from $loop_starts -to $loop_ends -format full_clock_expanded -digits 3 \
    -fields {cap slew fanout}
}
puts "\nWorst hold paths"
report_checks -path_delay min -group_path_count 5 -format end
