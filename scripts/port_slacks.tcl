# Slack at the port ends that sign-off names, in the layout's or the flat session

# Load the level's final layout as the flow times it, or both levels flat
set session $::env(PORT_SESSION)
set port_corner $::env(PORT_CORNER)
if {$session eq "layout"} {
  # Allow the note on the partitions' tied scan enable, which func holds at 0 and layout leaves free
  set allowed_constraint_warnings {STA-3793}
  source flow/backend_common.tcl
  load_corners final 1 extracted
  set scene [list -corner $port_corner]
} else {
  source scripts/flat_design.tcl
  load_flat func $port_corner
  set scene {}
}

# Report the worst slack to each listed end
set ends [open $::env(PORT_ENDS)]
set out [open $::env(PORT_OUT) w]
set count 0
while {[gets $ends line] >= 0} {
  lassign [split $line "\t"] side end
  if {$session eq "flat" && [string first / $end] < 0} {
    set pins [get_ports -quiet $end]
  } else {
    set pins [get_pins -quiet $end]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $end]
    }
  }
  if {[llength $pins] != 1} {
    puts $out "$side\t$end\tmissing"
    continue
  }
  tee -variable text -quiet [list report_checks -to $pins -path_delay $side {*}$scene -format end -digits 6]
  if {[regexp -line {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text -> slack]} {
    puts $out "$side\t$end\t$slack"
    incr count
  } else {
    puts $out "$side\t$end\tunread"
  }
}
close $ends
close $out
puts "port ends timed: $count"
