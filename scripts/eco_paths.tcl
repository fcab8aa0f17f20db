# Slack of the paths that the ECO touches, in one mode and corner of the top alone

source scripts/flat_design.tcl
set mode [setting LAYOUT_MODE]
set corner [setting LAYOUT_CORNER]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
load_flat $mode $corner
set_operating_conditions -analysis_type on_chip_variation

# Cells whose names match a pattern, brackets and all
proc cells_named {pattern} {
  set found {}
  foreach cell [get_cells *] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc pins_of {cells port} {
  set found {}
  foreach cell $cells {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $port"]
    if {[llength $pin] > 0} {
      lappend found {*}$pin
    }
  }
  return $found
}

# The worst path of one side between two sets of pins, or null
proc worst {side from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    return [list null "" ""]
  }
  set paths [find_timing_paths -path_delay $side -from $from -to $to -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return [list null "" ""]
  }
  set path [lindex $paths 0]
  return [list [figure [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Groups: the key table's read data into kt_q, kt_q's entry and the stage flags onward, the
# read data bit of the return register, and the new register's own paths
set macro [cells_named {u_key_table.u_sram.u_macro}]
set entry [cells_named {u_key_table.kt_q*}]
set flags [concat [cells_named {u_key_table.kt_valid_q*}] [cells_named {u_key_table.kt_is_read_q*}] \
  [cells_named {u_key_table.kt_q?18?*}]]
set return_bit [cells_named {u_link_out.data_q?14?*}]
set eco_register {}
set net [get_nets -quiet eco_invalid_key_q_q]
if {[llength $net] > 0} {
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    lappend eco_register [get_cells -of_objects $pin]
  }
}
set all_ends [concat [all_registers -data_pins] [all_outputs]]
set groups [list \
  "key table read data into kt_q" [get_pins -of_objects $macro -filter "direction == output"] [pins_of $entry D] \
  "kt_q entry and stage flags onward" [pins_of $flags CLK] $all_ends \
  "into the return register's bit 14" [all_registers -clock_pins] [pins_of $return_bit D] \
  "into the new register" [all_registers -clock_pins] [pins_of $eco_register D] \
  "from the new register" [pins_of $eco_register CLK] $all_ends]
set lines {}
foreach {name from to} $groups {
  set setup [worst max $from $to]
  set hold [worst min $from $to]
  puts [format "eco path: %s | setup %s (%s -> %s) | hold %s (%s -> %s)" $name \
    {*}$setup {*}$hold]
}
