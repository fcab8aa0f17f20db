# Clock path slew of one mode and corner

source scripts/flat_design.tcl
set mode [setting LAYOUT_MODE]
set corner [setting LAYOUT_CORNER]

# Record the clock path limits that the constraints set
# The constraints are Tcl, so the limit is taken from the command as it runs, whatever
# variables it was written with.
set clock_limits {}
rename set_max_transition set_max_transition_as_read
proc set_max_transition {args} {
  set value ""
  set clock_path 0
  foreach word $args {
    if {$word eq "-clock_path"} {
      set clock_path 1
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
    }
  }
  if {$clock_path} {
    if {$value eq ""} {
      error "set_max_transition -clock_path without a value: $args"
    }
    lappend ::clock_limits $value
  }
  uplevel 1 [list set_max_transition_as_read {*}$args]
}
load_flat $mode $corner

# Measure the slew at every pin of the clock network
set limit null
set pins {}
set over {}
set worst_pin ""
set worst_slew null
if {[llength $clock_limits] > 0} {
  set limit [tcl::mathfunc::min {*}$clock_limits]
  foreach clock [all_clocks] {
    foreach pin [get_fanout -from [get_property $clock sources] -flat -trace_arcs all] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  dict for {name pin} $pins {
    set slew [figure [get_property $pin slew_max]]
    if {$slew eq "null"} {
      error "no slew at $name"
    }
    if {$worst_slew eq "null" || $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      lappend over [list $name $slew]
    }
  }
  puts "clock pins: [dict size $pins], [llength $over] over $limit ns, worst $worst_slew ns at $worst_pin"
} else {
  puts "clock pins: no clock path limit in mode $mode"
}

set listed [lmap item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  json_array [list [json_string [lindex $item 0]] [lindex $item 1]]
}]
write_figures [setting LAYOUT_FIGURES] [list mode [json_string $mode] corner [json_string $corner] \
  parasitics [json_string [setting LAYOUT_PARASITICS]] clocks [json_string [setting LAYOUT_CLOCKS]] \
  parasitic_gaps $::parasitic_gap_count limit_ns $limit pins [dict size $pins] over [llength $over] \
  worst_pin [json_string $worst_pin] worst_slew_ns $worst_slew over_pins [json_array $listed]]
