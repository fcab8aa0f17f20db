# Flat timing of one mode and corner

source scripts/flat_design.tcl
set mode [setting LAYOUT_MODE]
set corner [setting LAYOUT_CORNER]
load_flat $mode $corner

# Find the worst endpoint of each side that is not a latch
# A latch that borrows shows a slack of 0, which would hide the worst register behind it.
proc latch_pin {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  return [string match {sg13g2_dl[hl]*} [get_property $cell ref_name]]
}

proc worst_end {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  set latches 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[latch_pin $pin]} {
      incr latches
      continue
    }
    return [list [get_full_name $pin] [figure [get_property $path slack]] $latches]
  }
  return [list "" null $latches]
}

# Measure setup and hold
set pairs {}
foreach {side name} {max setup min hold} {
  set worst [figure [expr {[sta::worst_slack_cmd $side] * 1e9}]]
  set total [format %.4f [expr {[sta::total_negative_slack_cmd $side] * 1e9}]]
  set failing [sta::endpoint_violation_count $side]
  lassign [worst_end $side] endpoint end_slack latches
  lappend pairs ${name}_wns_ns $worst ${name}_tns_ns $total ${name}_failing_endpoints $failing \
    ${name}_worst_endpoint [json_string $endpoint] ${name}_worst_register_slack_ns $end_slack \
    ${name}_latches_ahead $latches
  puts [format "%-5s WNS %s ns, TNS %s ns, %d failing endpoints; worst past the latches %s ns at %s" \
    $name $worst $total $failing $end_slack $endpoint]
}
lappend pairs mode [json_string $mode] corner [json_string $corner] \
  parasitics [json_string [setting LAYOUT_PARASITICS]] clocks [json_string [setting LAYOUT_CLOCKS]] \
  parasitic_gaps $::parasitic_gap_count
write_figures [setting LAYOUT_FIGURES] $pairs

# Show the worst paths
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 3 -fields {cap slew}
report_checks -path_delay min -digits 3 -fields {cap slew}
