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

# Keep cells off the sides without pins
foreach inst $banks facing $bank_facing {
  macro_halo $inst $facing $macro_halo $pin_halo
}
cut_rows
cut_rows_at_blockages

# Bring the inputs in at the middle of the west edge, the drain out on the east
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set west_low [expr {$middle - $west_pin_span / 2.0}]
set west_high [expr {$middle + $west_pin_span / 2.0}]
set die_top [microns [[$block getDieArea] yMax]]
set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [get_ports $pins_east] -region right:0-$die_top
foreach bus [bus_names] {
  set_io_pin_constraint -pin_names [get_ports $bus\[*\]] -group -order
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 1_floorplan
