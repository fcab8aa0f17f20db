# Supply grid currents for the electromigration check

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "Error: power grid EM: $name is not set"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    puts "Error: power grid EM: missing input $path"
    exit 1
  }
  return $path
}

set level [setting EM_LEVEL]
set activity_case [setting EM_CASE]
set period [setting EM_PERIOD]
set voltage [setting EM_VOLTAGE]
set out [setting EM_OUT]
set nets [setting EM_NETS "VDD VSS"]
file mkdir $out
if {$activity_case ni {workload bound}} {
  puts "Error: power grid EM: unknown case $activity_case"
  exit 1
}

# Read the views and the routed layout
foreach lef [setting EM_LEFS] {
  read_lef [need $lef]
}
foreach liberty [setting EM_LIBERTY] {
  read_liberty [need $liberty]
}
read_def [need [setting EM_DEF]]
set block [ord::get_db_block]
puts "power grid EM: $level, case $activity_case, period $period ns, supply $voltage V"

# Read the SPEF with its own divider, then go back to the netlist's
set spef [need [setting EM_SPEF]]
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
source [need [setting EM_PORTS_SDC]]

# Name a pin as the activity file does
proc activity_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# Annotate the workload's activity on every input port and instance pin
# The file gives densities per second, and set_power_activity takes them per ns. The clock port
# is refused by set_power_activity, so its density goes in through the command below it.
if {$activity_case eq "workload"} {
  set activity_path [need [setting EM_ACTIVITY]]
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
    puts "Error: power grid EM: no activity in $activity_path"
    exit 1
  }
  set annotated 0
  set pins 0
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
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set name [activity_name $pin]
    if {[info exists activity($name)]} {
      lassign $activity($name) density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    }
  }
  set total [expr {$pins + [llength [get_ports *]]}]
  puts [format "activity: %d entries, %d of %d pins and ports annotated" $entries $annotated $total]
  if {$annotated < 0.95 * $total} {
    puts "Error: power grid EM: less than 95% of the pins take the workload's activity"
    exit 1
  }
}

# Set the activity bound
# Every data pin takes one transition per cycle, the most that a register output makes and the
# most that the workload's zero-delay activity gives any net behind one. Every pin of the clock
# network, gated or not, takes two. Every memory holds its enables high, so that it reads and
# writes each cycle. Each pin is set on its own, since a global activity would also override the
# enables, and a gated clock would otherwise take its gate's activity.
if {$activity_case eq "bound"} {
  create_clock -name em_clock -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  foreach net [sta::find_all_clk_nets] {
    set clock_net([$net getName]) 1
  }
  set data_density [expr {1.0 / $period}]
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      set_power_activity -input_ports $port -density $data_density -duty 0.5
    }
  }
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] eq "BLOCK"} {
        set block_master([$master getName]) 1
      }
    }
  }
  set data_pins 0
  set clock_pins 0
  set enables 0
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[info exists clock_net([string map {\\ {}} [get_full_name [$pin net]]])]} {
      set_power_activity -pins $pin -density [expr {2.0 / $period}] -duty 0.5
      incr clock_pins
      continue
    }
    if {[info exists block_master([get_property [$pin instance] ref_name])]
        && [regexp {^[AB]_(MEN|WEN|REN)$} [get_property $pin lib_pin_name]]} {
      set_power_activity -pins $pin -density 0 -duty 1
      incr enables
    } else {
      set_power_activity -pins $pin -density $data_density -duty 0.5
      incr data_pins
    }
  }
  puts [format "activity bound: %.4f transitions per ns on %d data pins, two per cycle on %d pins of %d clock nets, %d memory enables held" \
    $data_density $data_pins $clock_pins [array size clock_net] $enables]
}

# Give each partition copy its power through its supply pins
set block_power 0.0
foreach entry [setting EM_BLOCK_POWER none] {
  if {$entry eq "none"} {
    continue
  }
  lassign [split $entry =] name watts
  if {[$block findInst $name] eq "NULL"} {
    puts "Error: power grid EM: no partition instance $name"
    exit 1
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set block_power [expr {$block_power + $watts}]
  puts [format "partition %s: %.3f mW" $name [expr {$watts * 1e3}]]
}

# Report the power that the grid carries
set totals [sta::design_power [sta::cmd_scene]]
set cell_power [lindex $totals 3]
puts [format "power: %.3f mW in cells and memories, %.3f mW in partitions, %.3f mW in all" \
  [expr {$cell_power * 1e3}] [expr {$block_power * 1e3}] [expr {($cell_power + $block_power) * 1e3}]]
set handle [open $out/power.json w]
puts $handle [format "{\"cell_power_w\": %.6e, \"partition_power_w\": %.6e, \"total_power_w\": %.6e, \"voltage_v\": %s, \"period_ns\": %s}" \
  $cell_power $block_power [expr {$cell_power + $block_power}] $voltage $period]
close $handle

# Write each signal net's driver activity, driver slew and load pin capacitances
# The clock is defined only now, so that the workload's own clock activity stays as annotated.
set signal_path [setting EM_SIGNAL_OUT none]
if {$signal_path ne "none" && $activity_case eq "workload"} {
  create_clock -name em_clock -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  foreach net [sta::find_all_clk_nets] {
    set clock_net([$net getName]) 1
  }
  foreach port [all_inputs] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      set input_port([[$bterm getNet] getName]) [list [sta::get_port_pin $port] [get_full_name $port]]
    }
  }
  set handle [open $signal_path w]
  set written 0
  foreach net [get_nets -hierarchical *] {
    set name [string map {\\ {}} [get_full_name $net]]
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      set direction [get_property $pin direction]
      set port [$pin liberty_port]
      set pin_name [string map {\\ {}} [get_full_name [$pin instance]]]:[get_property $pin lib_pin_name]
      if {$direction eq "output"} {
        set driver $pin
        set driver_name $pin_name
      } elseif {$port ne "NULL"} {
        lappend loads $pin_name [get_property $port capacitance]
      }
    }
    if {[info exists input_port($name)]} {
      lassign $input_port($name) driver driver_name
    }
    if {$driver eq ""} {
      continue
    }
    lassign [get_property $driver activity] density duty
    set slew [get_property $driver slew_max]
    puts $handle [join [list net $name [info exists clock_net($name)] $driver_name $density $slew] \t]
    foreach {pin_name capacitance} $loads {
      puts $handle [join [list load $name $pin_name $capacitance] \t]
    }
    incr written
  }
  close $handle
  puts "signal nets: $written written, [array size clock_net] in the clock network"
}

# Write the feed points of each net
# The top is fed at both ends of its TopMetal2 straps, where the next level's grid joins them. A
# partition is fed where the top's TopVia2 arrays land on its TopMetal1 straps, from the feed file.
set feeds [setting EM_FEEDS pins]
foreach net $nets {
  set net_voltage [expr {$net eq "VSS" ? 0.0 : $voltage}]
  set_pdnsim_net_voltage -net $net -voltage $net_voltage
  set vsrc [open $out/$net.vsrc w]
  set count 0
  if {$feeds eq "pins"} {
    # Take the west and east ends of each TopMetal2 pin shape on the die's edge, once each
    set die [$block getDieArea]
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal2"} {
            continue
          }
          set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
          if {[$box xMin] == [$die xMin]} {
            set end([format "%.3f, %.3f" [expr {[$die xMin] / 1000.0 + 1.0}] $y]) 1
          }
          if {[$box xMax] == [$die xMax]} {
            set end([format "%.3f, %.3f" [expr {[$die xMax] / 1000.0 - 1.0}] $y]) 1
          }
        }
      }
    }
    foreach point [lsort [array names end]] {
      puts $vsrc [format "%s, 2.000, %.4f" $point $net_voltage]
      incr count
    }
    array unset end
  } else {
    set handle [open [need $feeds]]
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] feed_net x y size
      if {[string trim $feed_net] eq $net} {
        puts $vsrc [format "%.3f, %.3f, %.3f, %.4f" $x $y $size $net_voltage]
        incr count
      }
    }
    close $handle
  }
  close $vsrc
  if {$count == 0} {
    puts "Error: power grid EM: no feed point for $net"
    exit 1
  }
  puts "feeds: $count on $net"

  # Solve the grid and write each segment's current and the network's resistances
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -enable_em -em_outfile $out/$net.em.csv \
    -voltage_file $out/$net.voltage.csv
  write_pg_spice -net $net -vsrc $out/$net.vsrc $out/$net.sp

  # Write the net's wire shapes, its vias' metal and the supply pin shapes of memories and partitions
  # These give each segment its width. The pins of standard cells are left out.
  set handle [open $out/$net.shapes.csv w]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $handle [join [list wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        if {[[$part getTechLayer] getType] eq "ROUTING"} {
          puts $handle [join [list via [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]] ,]
        }
      }
    }
  }
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getType] ne "BLOCK"} {
      continue
    }
    set transform [$instance getTransform]
    foreach iterm [$instance getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getType] ne "ROUTING"} {
            continue
          }
          set low [odb::new_Point [$box xMin] [$box yMin]]
          set high [odb::new_Point [$box xMax] [$box yMax]]
          $transform apply $low
          $transform apply $high
          puts $handle [join [list pin [[$box getTechLayer] getName] \
            [expr {min([$low getX], [$high getX])}] [expr {min([$low getY], [$high getY])}] \
            [expr {max([$low getX], [$high getX])}] [expr {max([$low getY], [$high getY])}]] ,]
        }
      }
    }
  }
  close $handle
}
puts "power grid EM: done"
