# Pin timing for the crosstalk noise check

source scripts/flat_design.tcl
set mode [setting LAYOUT_MODE]
set corner [setting LAYOUT_CORNER]
set output [setting NOISE_PINS]
set started [clock milliseconds]

load_flat $mode $corner
set_operating_conditions -analysis_type on_chip_variation

# Turn a property into a number in ns, or a dash where nothing is timed
proc timed {object property} {
  set value [get_property $object $property]
  if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e20} {
    return -
  }
  return [format %.5f $value]
}

# Give the names of the clocks that reach a pin as a clock
proc clock_names {pin} {
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $names] == 0} {
    return -
  }
  return [join [lsort -unique $names] ,]
}

# Write one line for every pin of every net, ports included
# Columns: name, net, direction, cell, cell port, slew min rise, fall, slew max rise, fall, arrival
# min rise, fall, arrival max rise, fall, slack max, slack min, constant, clocks.
set properties {slew_min_rise slew_min_fall slew_max_rise slew_max_fall arrival_min_rise arrival_min_fall
  arrival_max_rise arrival_max_fall slack_max slack_min}
set file [open $output.tmp w]
puts $file "# mode $mode corner $corner design [current_design]"
foreach clock [all_clocks] {
  puts $file "# clock [get_name $clock] [get_property $clock period]"
}
set count 0
foreach net [get_nets *] {
  set net_name [get_full_name $net]
  foreach pin [sta::net_pins $net] {
    if {[get_property $pin is_port]} {
      set cell -
    } else {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    set values [lmap property $properties { timed $pin $property }]
    puts $file [join [list [get_full_name $pin] $net_name [get_property $pin direction] $cell \
      [get_property $pin lib_pin_name] {*}$values [sta::pin_sim_logic_value $pin] [clock_names $pin]] \t]
    incr count
  }
}
close $file
file rename -force $output.tmp $output
puts "noise pins: $count pins and ports in mode $mode, corner $corner,\
  [expr {([clock milliseconds] - $started) / 1000}] s"
