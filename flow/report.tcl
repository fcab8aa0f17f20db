# Stage report

source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(SIGNOFF_MODE)
load_stage $stage
read_constraints
set_routing_layers -signal $signal_layers

# Estimate the wires of the stage
if {[string match 7_* $stage]} {
  estimate_parasitics -global_routing
  set wires "global route"
} else {
  estimate_parasitics -placement
  set wires "placement"
}

# Count the cells by kind
set counts {cells 0 blocks 0 registers 0 scan_cells 0 latches 0 clock_gates 0 buffers 0 inverters 0 ties 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts blocks
    continue
  }
  dict incr counts cells
  if {[string match sg13g2_dl\[hl\]* $name]} {
    dict incr counts latches
  } elseif {[string match sg13g2_sdfrbp* $name]} {
    dict incr counts scan_cells
    dict incr counts registers
  } elseif {[string match sg13g2_dfrbp* $name]} {
    dict incr counts registers
  } elseif {[string match sg13g2_*lgcp* $name]} {
    dict incr counts clock_gates
  } elseif {[string match sg13g2_buf_* $name]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_inv_* $name]} {
    dict incr counts inverters
  } elseif {[string match sg13g2_tie* $name]} {
    dict incr counts ties
  }
}

# Write the figures
set summary [open $out/${stage}_$mode.rpt w]
puts $summary "# $level at $stage, mode $mode, $corner corner, ideal clocks, wires from $wires"
dict for {kind count} $counts {
  puts $summary [format "%-28s %d" $kind $count]
}
puts $summary [format "%-28s %.3f" setup_worst_slack_ns [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "%-28s %.3f" setup_tns_ns [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "%-28s %d" setup_failing_endpoints [sta::endpoint_violation_count max]]
puts $summary [format "%-28s %.3f" hold_worst_slack_ns [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary [format "%-28s %.3f" hold_tns_ns [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
puts $summary [format "%-28s %d" hold_failing_endpoints [sta::endpoint_violation_count min]]
puts $summary [format "%-28s %d" max_slew_violations [sta::max_slew_violation_count]]
puts $summary [format "%-28s %d" max_capacitance_violations [sta::max_capacitance_violation_count]]
puts $summary [format "%-28s %d" max_fanout_violations [sta::max_fanout_violation_count]]

# Find the worst setup slack inside the level and at its ports
# A latch that borrows time shows a slack of 0 at its input, so it is judged by the time that it
# may still borrow.
tee -variable ends -quiet [list report_checks -path_delay max -group_path_count 100000 -format end]
set group ""
set inside {}
set at_ports {}
set latch_pins {}
foreach line [split $ends "\n"] {
  regexp {^max_delay/setup group (\S+)} $line -> group
  if {$group ne "clk" || ![regexp {^(\S+) .* (-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> pin slack]} {
    continue
  }
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  if {[string first / $pin] < 0} {
    lappend at_ports $slack
  } elseif {$inst ne "NULL" && [string match sg13g2_dl\[hl\]* [[$inst getMaster] getName]]} {
    lappend latch_pins $pin $slack
  } else {
    lappend inside $slack
  }
}
proc least {values} {
  if {[llength $values] == 0} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}$values]]
}
set margins {}
foreach {pin slack} $latch_pins {
  tee -variable path -quiet [list report_checks -path_delay max -to $pin -digits 3]
  if {$slack >= 0 && [regexp {max time borrow\s+(-?[0-9.]+)} $path -> most] &&
      [regexp {actual time borrow\s+(-?[0-9.]+)} $path -> used]} {
    set slack [expr {$most - $used}]
  }
  lappend margins $slack
}
puts $summary [format "%-28s %s" setup_worst_slack_inside_ns [least $inside]]
puts $summary [format "%-28s %s" setup_worst_slack_ports_ns [least $at_ports]]
puts $summary [format "%-28s %s" latch_borrow_margin_ns [least $margins]]

# Split the hold misses between block pins and the rest
tee -variable ends -quiet [list report_checks -path_delay min -group_path_count 100000 -format end -slack_max 0.0]
set at_blocks 0
set elsewhere 0
foreach line [split $ends "\n"] {
  if {![string match "*(VIOLATED)*" $line]} {
    continue
  }
  set pin [lindex $line 0]
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    incr at_blocks
  } else {
    incr elsewhere
  }
}
puts $summary [format "%-28s %d" hold_failing_at_block_pins $at_blocks]
puts $summary [format "%-28s %d" hold_failing_elsewhere $elsewhere]
close $summary
utilization

# Show the worst paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 2 -digits 3
puts [read [open $out/${stage}_$mode.rpt]]
