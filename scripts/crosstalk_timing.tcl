# Timing with coupling of one mode and corner

source scripts/flat_design.tcl
set mode [setting LAYOUT_MODE]
set corner [setting LAYOUT_CORNER]
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]

# Time recovery, removal and clock gating checks as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
load_flat $mode $corner
set_operating_conditions -analysis_type on_chip_variation

# Measure the corner's side
set worst [figure [expr {[sta::worst_slack_cmd $side] * 1e9}]]
set total [format %.4f [expr {[sta::total_negative_slack_cmd $side] * 1e9}]]
set failing [sta::endpoint_violation_count $side]
lassign [worst_end $side] endpoint end_slack latches start
puts [format "%s WNS %s ns, TNS %s ns, %d failing endpoints; worst past the latches %s ns from %s to %s" \
  $check $worst $total $failing $end_slack $start $endpoint]

# List the failing endpoints
set ends {}
if {$failing > 0} {
  foreach path [find_timing_paths -path_delay $side -group_path_count $failing -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack] {
    lappend ends [json_array [list [json_string [get_full_name [get_property $path endpoint]]] \
      [figure [get_property $path slack]]]]
  }
}
write_figures [setting LAYOUT_FIGURES] [list mode [json_string $mode] corner [json_string $corner] \
  check [json_string $check] coupling [json_string [setting LAYOUT_COUPLING grounded]] \
  wns_ns $worst tns_ns $total failing_endpoints $failing worst_endpoint [json_string $endpoint] \
  worst_register_slack_ns $end_slack worst_register_start [json_string $start] latches_ahead $latches \
  parasitic_gaps $::parasitic_gap_count failing_list [json_array $ends]]

# Write every leaf pin's arrival window, slew and constant value
# The windows choose the aggressors that count, and two runs' arrivals give each net's delay change.
proc time_value {value} {
  if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e20} {
    return -
  }
  return [format %.4f $value]
}

proc pin_line {pin name net direction} {
  set times {}
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    lappend times [time_value [get_property $pin $property]]
  }
  set slew [time_value [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
  set clock [expr {$direction eq "input" && [get_property $pin is_register_clock]}]
  return [join [list $name $net $direction {*}$times $slew [sta::pin_sim_logic_value $pin] $clock] \t]
}

set dump [setting LAYOUT_PIN_DUMP ""]
if {$dump ne ""} {
  set file [open $dump.tmp w]
  puts $file "# clocks [join [lmap clock [all_clocks] { list [get_full_name $clock] [get_property $clock period] }]]"
  set count 0
  foreach pin [get_pins -hierarchical *] {
    set direction [get_property $pin direction]
    if {$direction ni {input output bidirect tristate} || [get_property $pin is_hierarchical]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1 || $net eq "NULL"} {
      continue
    }
    puts $file [pin_line $pin [get_full_name $pin] [get_full_name $net] $direction]
    incr count
  }
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output bidirect tristate}} {
      continue
    }
    set name [get_full_name $port]
    puts $file [pin_line [sta::get_port_pin $port] $name $name port_$direction]
    incr count
  }
  close $file
  file rename -force $dump.tmp $dump
  puts "pin windows: $count pins in $dump"
}

# Show the worst paths
report_checks -path_delay $side -group_path_count 5 -format end
report_checks -path_delay $side -digits 3 -fields {cap slew}
