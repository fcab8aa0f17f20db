# Capture timing of one corner in scan test

source scripts/flat_design.tcl
set corner [setting LAYOUT_CORNER]
load_flat capture $corner
set period [get_property [get_clocks clk] period]
puts "period: [format %.3f $period] ns"

# List every failing endpoint of a side with its worst path
# The timer's own count of violating endpoints must match the list, or the check cannot decide.
proc failing_paths {side} {
  set count [sta::endpoint_violation_count $side]
  set found {}
  if {$count > 0} {
    set paths [find_timing_paths -path_delay $side -slack_max 0 -group_path_count [expr {$count + 100}] \
      -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack >= 0} {
        continue
      }
      set end [get_property $path endpoint]
      set start [get_property $path startpoint]
      lappend found [json_object [list endpoint [json_string [get_full_name $end]] \
        startpoint [json_string [get_full_name $start]] slack_ns [figure $slack] \
        endpoint_latch [latch_pin $end] startpoint_latch [latch_pin $start]]]
    }
  }
  if {[llength $found] != $count} {
    error "$side: the timer counts $count failing endpoints, and [llength $found] paths were found"
  }
  return $found
}

# Measure setup and hold
set pairs {}
foreach {side name} {max setup min hold} {
  set worst [figure [expr {[sta::worst_slack_cmd $side] * 1e9}]]
  set total [format %.4f [expr {[sta::total_negative_slack_cmd $side] * 1e9}]]
  lassign [worst_end $side] endpoint end_slack latches
  set failing [failing_paths $side]
  lappend pairs ${name}_wns_ns $worst ${name}_tns_ns $total ${name}_failing_endpoints [llength $failing] \
    ${name}_worst_endpoint [json_string $endpoint] ${name}_worst_register_slack_ns $end_slack \
    ${name}_latches_ahead $latches ${name}_failing [json_array $failing]
  puts [format "%-5s WNS %s ns, TNS %s ns, %d failing endpoints; worst past the latches %s ns at %s" \
    $name $worst $total [llength $failing] $end_slack $endpoint]
}
lappend pairs mode [json_string capture] corner [json_string $corner] period_ns [format %.4f $period] \
  parasitics [json_string [setting LAYOUT_PARASITICS]] clocks [json_string [setting LAYOUT_CLOCKS]] \
  parasitic_gaps $::parasitic_gap_count
write_figures [setting LAYOUT_FIGURES] $pairs

# Show the worst paths
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 3 -fields {cap slew}
report_checks -path_delay min -digits 3 -fields {cap slew}
