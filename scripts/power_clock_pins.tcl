# Clock-pin power of registers, latches and macros

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: power clock pins: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need {path} {
  if {![file isfile $path]} {
    puts "Error: power clock pins: missing input $path"
    exit 1
  }
  return $path
}

set run [setting POWER_RUN]
set table_path [setting POWER_CLOCK_PINS]
set liberty [need [setting POWER_LIBERTY]]

# Read the libraries, the final layout and the typical parasitics
read_liberty $liberty
set macro_libraries [lsort -dictionary [glob -nocomplain -directory $run/power macro*.lib]]
foreach cell [get_lib_cells */*] {
  set standard([get_name $cell]) 1
}
foreach path $macro_libraries {
  read_liberty $path
}
set macro_cells {}
foreach cell [get_lib_cells */*] {
  if {![info exists standard([get_name $cell])]} {
    lappend macro_cells [get_name $cell]
  }
}
read_db [need $run/layout/final.odb]

# Read the SPEF with its own divider, then go back to the netlist's
# OpenSTA takes the hierarchy divider of a SPEF from the session, not from the file's header.
set spef [need $run/parasitics/typ_1p20V_25C.spef]
set divider /
set handle [open $spef]
while {[gets $handle line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $handle
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source [need $run/power/ports.sdc]

# Read the workload's activity, by pin name with '.' for hierarchy
set activity_path [need $run/activity/activity.tcl]
set handle [open $activity_path]
set entries 0
while {[gets $handle line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> raw density duty]} {
    set activity([subst -nocommands -novariables $raw]) [list $density $duty]
    incr entries
  }
}
close $handle
if {$entries == 0} {
  puts "Error: power clock pins: no activity in $activity_path"
  exit 1
}
puts "power clock pins: $entries activities in $activity_path"

# Name a pin as the activity file does
proc activity_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# Annotate every input port and instance pin
# The densities are per second, and set_power_activity takes them per ns. A clock port is refused
# by set_power_activity, so its density goes in through the command below it.
set annotated 0
foreach port [get_ports *] {
  set name [activity_name $port]
  if {[get_property $port direction] ne "input" || ![info exists activity($name)]} {
    continue
  }
  lassign $activity($name) density duty
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    sta::set_power_input_port_activity $port $density $duty
  } else {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
  incr annotated
}
foreach pin [get_pins -hierarchical *] {
  set name [activity_name $pin]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
puts "power clock pins: $annotated pins and ports annotated in $run"

# Find registers, latches and macros with their clock pins
set sinks {}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set register 0
  set clocks {}
  set others {}
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    set port [$pin liberty_port]
    if {[get_property $port is_register_clock]} {
      set register 1
    }
    if {[get_property $port is_clock]} {
      lappend clocks $pin
    } else {
      lappend others $pin
    }
  }
  set cell_name [get_name $cell]
  if {$register} {
    set kind [expr {[regexp {^sg13g2_dl} $cell_name] ? "latch" : "register"}]
  } elseif {[lsearch -exact $macro_cells $cell_name] >= 0 && [llength $clocks] > 0} {
    set kind macro
  } else {
    continue
  }
  lappend sinks [list $instance $kind $clocks $others]
}
puts "power clock pins: [llength $sinks] registers, latches and macros in $run"

# Take the power as annotated, for the whole level and for each sink
set session_total 0.0
set session_internal 0.0
foreach instance [sta::network_leaf_instances] {
  lassign [sta::instance_power $instance [sta::cmd_scene]] internal switching leakage total
  set session_total [expr {$session_total + $total}]
  set session_internal [expr {$session_internal + $internal}]
}
puts [format "power clock pins: session total %.6f mW (internal %.6f mW) in %s" \
  [expr {$session_total * 1e3}] [expr {$session_internal * 1e3}] $run]
foreach sink $sinks {
  set instance [lindex $sink 0]
  set annotated_power([get_full_name $instance]) [sta::instance_power $instance [sta::cmd_scene]]
}

# Stop every pin of the sinks but the clock pins
# Only the density goes to zero. The duty stays, so the clock pin's internal power tables, which
# depend on the state of the other pins, are weighed as in the workload.
foreach sink $sinks {
  foreach pin [lindex $sink 3] {
    set name [activity_name $pin]
    set duty [expr {[info exists activity($name)] ? [lindex $activity($name) 1] : 0.5}]
    set_power_activity -pins $pin -density 0 -duty $duty
  }
}

# Write each sink's clock-pin power
set table [open $table_path w]
puts $table "# run $run"
puts $table "# session_total_w $session_total"
puts $table "# session_internal_w $session_internal"
puts $table "instance\tcell\tkind\tclock_pins\tinternal_w\ttotal_w\tclock_internal_w"
foreach sink $sinks {
  lassign $sink instance kind clocks
  set name [get_full_name $instance]
  set pins {}
  foreach pin $clocks {
    lappend pins [get_property [$pin liberty_port] name]
  }
  set clock_internal [lindex [sta::instance_power $instance [sta::cmd_scene]] 0]
  lassign $annotated_power($name) internal switching leakage total
  puts $table [join [list [string map {\\ {}} $name] [get_name [$instance liberty_cell]] $kind [join $pins ,] \
    $internal $total $clock_internal] \t]
}
close $table
puts "power clock pins: wrote $table_path"
