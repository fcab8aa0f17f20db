# Clock skew and latency by level

source scripts/flat_design.tcl
set mode [setting LAYOUT_MODE]
set corner [setting LAYOUT_CORNER]
set macros [setting LAYOUT_MACROS]
load_flat $mode $corner

# Leave a layout without a tree unmeasured
if {[setting LAYOUT_CLOCKS] ne "propagated"} {
  puts "clock pins: not measured, clocks are ideal at this stage"
  write_figures [setting LAYOUT_FIGURES] [list mode [json_string $mode] corner [json_string $corner] \
    parasitics [json_string [setting LAYOUT_PARASITICS]] clocks [json_string [setting LAYOUT_CLOCKS]] \
    parasitic_gaps $::parasitic_gap_count measured false]
  exit 0
}

# Read the skew reports
proc skew_of {side} {
  tee -variable text -quiet [list report_clock_skew -$side -digits 4]
  puts $text
  if {![regexp {(-?[0-9.]+)\s+(?:setup|hold) skew} $text -> skew]} {
    error "no $side skew in: $text"
  }
  return $skew
}
set setup_skew [skew_of setup]
set hold_skew [skew_of hold]
report_clock_latency -digits 4

# Find every clock pin of a register or memory
set sinks {}
foreach clock [all_clocks] {
  foreach pin [get_fanout -from [get_property $clock sources] -flat -trace_arcs all] {
    if {[get_property $pin is_register_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
if {[dict size $sinks] == 0} {
  error "no register clock pin found"
}

# Group the latencies by level and kind of sink
# The latency of a pin is the mean of its early and late arrival of the rising edge.
set groups {}
set lowest ""
set highest ""
dict for {name pin} $sinks {
  set level top
  if {[regexp {^([^/]+)/.*/} $name -> instance] && $instance in [setting LAYOUT_INSTANCES ""]} {
    set level $instance
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {$master in $macros ? "memories" : "registers"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[figure $early] eq "null" || [figure $late] eq "null"} {
    set early [get_property $pin arrival_min_fall]
    set late [get_property $pin arrival_max_fall]
  }
  if {[figure $early] eq "null" || [figure $late] eq "null"} {
    error "no clock arrival at $name"
  }
  dict lappend groups [list $level $kind] [expr {($early + $late) / 2.0}]
  if {$lowest eq "" || $early < $lowest} {
    set lowest $early
  }
  if {$highest eq "" || $late > $highest} {
    set highest $late
  }
}

set entries {}
foreach key [lsort [dict keys $groups]] {
  lassign $key level kind
  set values [dict get $groups $key]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "%-10s %-9s %6d sinks, latency %.3f to %.3f ns, mean %.3f" $level $kind [llength $values] $least $most $mean]
  lappend entries [json_object [list level [json_string $level] kind [json_string $kind] count [llength $values] \
    min_ns [figure $least] mean_ns [figure $mean] max_ns [figure $most] spread_ns [figure [expr {$most - $least}]]]]
}
puts "clock pins: [dict size $sinks] sinks, skew $setup_skew ns setup, $hold_skew ns hold"

write_figures [setting LAYOUT_FIGURES] [list mode [json_string $mode] corner [json_string $corner] \
  parasitics [json_string [setting LAYOUT_PARASITICS]] clocks [json_string [setting LAYOUT_CLOCKS]] \
  parasitic_gaps $::parasitic_gap_count measured true setup_skew_ns [figure $setup_skew] hold_skew_ns [figure $hold_skew] \
  latency_min_ns [figure $lowest] latency_max_ns [figure $highest] groups [json_array $entries]]
