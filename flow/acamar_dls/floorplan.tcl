# Top floorplan

source flow/common.tcl
source $::env(DIE)
read_views
read_verilog $::env(NETLIST)
link_design $level

# Make the outline, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
make_signal_tracks
set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign $partition_origin partition_x partition_y
lassign $partition_size partition_width partition_height
set strip_end [expr {$partition_x - $spine_channel}]

# Stack the partitions in a column, the first at the bottom
set partitions [instances_of $partition_master]
if {[llength $partitions] != $partition_count} {
  error "expected $partition_count partitions, found [llength $partitions]"
}
set partitions [sort_by_index $partitions $partition_index]
set y $partition_y
set lanes {}
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $partition_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend lanes [list $y [expr {$y + $partition_height}]]
  puts "partition [$inst getName] at $partition_x $y"
  set y [expr {$y + $partition_pitch}]
}
set column_top [expr {$y - $partition_pitch + $partition_height}]

# Turn the memories to face the logic, stacked on the middle of the die
set key_table [instances_of $key_table_master]
set synapses [sort_by_index [instances_of $synapse_master] $synapse_index]
if {[llength $key_table] != 1 || [llength $synapses] != 2} {
  error "expected one key table and two synapse memories"
}
set memories [concat $key_table $synapses]
set stack 0.0
foreach inst $memories {
  set stack [expr {$stack + [microns [[$inst getMaster] getWidth]] + 2 * $macro_halo}]
}
set top [expr {($core_y0 + $core_y1 + $stack) / 2.0}]
set spans {}
foreach inst $memories {
  set master [$inst getMaster]
  set orient [facing_orient [pin_edge $master] $macro_facing]
  set y [snap [expr {$top - $macro_halo - [microns [$master getWidth]]}] 0.005]
  set x [snap [expr {$core_x0 + $macro_west}] $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  macro_halo $inst $macro_facing $macro_halo $pin_halo
  dict set spans [$inst getName] [list $y [microns [[$inst getBBox] yMax]]]
  puts [format "memory %s at %.3f %.3f %s, pins face %s" [$inst getName] $x $y $orient $macro_facing]
  set top [expr {$y - $macro_halo}]
}
cut_rows
inject_fault blocks
check_blocks

# Keep the channels for wires only
set channels [list \
  [list $strip_end $core_y0 $partition_x $core_y1] \
  [list $partition_x $core_y0 [expr {$partition_x + $partition_width}] $partition_y] \
  [list $partition_x $column_top [expr {$partition_x + $partition_width}] $core_y1]]
foreach lane [lrange $lanes 1 end] previous [lrange $lanes 0 end-1] {
  lappend channels [list $partition_x [lindex $previous 1] [expr {$partition_x + $partition_width}] [lindex $lane 0]]
}
foreach box $channels {
  create_blockage -region $box
}
cut_rows_at_blockages

# Put the link pins beside the key table and the test pins lower on the west edge
set key_span [dict get $spans [$key_table getName]]
set test_span [dict get $spans [[lindex $synapses end] getName]]
set_io_pin_constraint -pin_names [get_ports $pins_west_link] -region left:[join $key_span -]
set_io_pin_constraint -pin_names [get_ports $pins_west_test] -region left:[join $test_span -]

# Bring tick and feedback in through the middle channel
set middle [expr {$partition_count / 2}]
set channel_low [lindex [lindex $lanes [expr {$middle - 1}]] 1]
set channel_high [lindex [lindex $lanes $middle] 0]
set_io_pin_constraint -pin_names [get_ports $pins_east_middle] -region right:$channel_low-$channel_high

# Find the pin of a block that feeds a net, back through the port's register or buffers
proc feeding_pin {net inst} {
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        return $iterm
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm D]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return NULL
}

# Put drain lane p beside partition p, each pin level with the partition pin that feeds it
set die_x1 [microns [[$block getDieArea] xMax]]
for {set lane 0} {$lane < $partition_count} {incr lane} {
  set partition [lindex $partitions $lane]
  set names {}
  foreach bus $pins_east_lane {
    set width [expr {[llength [get_ports $bus\[*\]]] / $partition_count}]
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  set aligned 0
  foreach name $names {
    set iterm [feeding_pin [[$block findBTerm $name] getNet] $partition]
    if {$iterm ne "NULL"} {
      set y [microns [[$iterm getBBox] yCenter]]
      place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_x1 $y] -force_to_die_boundary
      incr aligned
    }
  }
  if {$aligned != [llength $names]} {
    error "lane $lane: $aligned of [llength $names] drain pins face a partition pin"
  }
  puts "lane $lane: $aligned drain pins level with [$partition getName]"
}
foreach bus [bus_names] {
  if {$bus ni $pins_east_lane} {
    set_io_pin_constraint -pin_names [get_ports $bus\[*\]] -group -order
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Hold the released pin positions
# Each of the block's pins goes back where release 1.1 put it, so that the chip sees the released
# pin order whatever the netlist now draws the pin placer to.
source flow/$level/released_pins.tcl

save_stage 1_floorplan
