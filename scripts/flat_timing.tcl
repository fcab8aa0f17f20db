# Flat timing of one mode and corner

source scripts/flat_design.tcl
set mode [setting LAYOUT_MODE]
set corner [setting LAYOUT_CORNER]
load_flat $mode $corner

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
