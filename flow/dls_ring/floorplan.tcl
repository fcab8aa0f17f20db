# Partition floorplan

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

# Place the banks in a column of two facing pairs
set banks [instances_of $bank_master]
if {[llength $banks] != 4} {
  error "expected 4 banks of $bank_master, found [llength $banks]"
}
set banks [sort_by_index $banks $bank_index]
set edge [pin_edge [[lindex $banks 0] getMaster]]
set column_x [snap [expr {$core_x0 + $west_strip + $macro_halo}] $site_width]
set y [expr {$core_y0 + $macro_halo}]
foreach inst $banks facing $bank_facing {
  set orient [facing_orient $edge $facing]
  set location [list $column_x [snap $y 0.005]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "bank %s at %.3f %.3f %s, pins face %s" [$inst getName] {*}$location $orient $facing]
  set top [microns [[$inst getBBox] yMax]]
  if {$facing eq "top"} {
    set y [expr {$top + $bank_channel}]
  } else {
    set y [expr {$top + 2 * $macro_halo}]
  }
}

inject_fault blocks
check_blocks

# Keep cells off the sides without pins
foreach inst $banks facing $bank_facing {
  macro_halo $inst $facing $macro_halo $pin_halo
}
cut_rows
cut_rows_at_blockages

# Spread the drain pins evenly over the east edge, data bit 0 lowest, the other drain pins in the middle
# Packed at the least pitch, the 133 pins drew the top's drain registers into a few hundred
# microns of its 40 um margin, which then overflowed upright.
set east_names [lmap port [get_ports $pins_east] {get_full_name $port}]
set data_pins {}
set control_pins {}
foreach name $east_names {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit] && $bus eq $east_data_bus} {
    lappend data_pins [list $bit $name]
  } else {
    lappend control_pins $name
  }
}
set data_pins [lmap pair [lsort -integer -index 0 $data_pins] {lindex $pair 1}]
set half [expr {[llength $data_pins] / 2}]
set east_pins [concat [lrange $data_pins 0 [expr {$half - 1}]] [lsort -dictionary $control_pins] [lrange $data_pins $half end]]
set die_x1 [microns [[$block getDieArea] xMax]]
set east_pitch [expr {($core_y1 - $core_y0) / [llength $east_pins]}]
set y [expr {$core_y0 + $east_pitch / 2.0}]
foreach name $east_pins {
  set track [expr {round($y / $track_pitch_y) * $track_pitch_y}]
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_x1 $track] -force_to_die_boundary
  set y [expr {$y + $east_pitch}]
}
puts [format "east: %d drain pins %.2f um apart" [llength $east_pins] $east_pitch]

# Bring the inputs in at the middle of the west edge
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set west_low [expr {$middle - $west_pin_span / 2.0}]
set west_high [expr {$middle + $west_pin_span / 2.0}]
set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:$west_low-$west_high
foreach bus [bus_names] {
  if {[lsearch -exact $east_names "$bus\[0\]"] < 0} {
    set_io_pin_constraint -pin_names [get_ports $bus\[*\]] -group -order
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Hold the released pin positions
# Each pin goes back where release 1.4 put it, so that the top's routes to the partitions keep
# their ends whatever the netlist now draws the pin placer to.
source flow/dls_ring/released_pins.tcl

save_stage 1_floorplan
