# Top power grid

source flow/common.tcl
source $::env(DIE)
load_stage 1_floorplan
lassign [box_microns [[ord::get_db_block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign $partition_origin partition_x partition_y
lassign $partition_size partition_width partition_height

# Join the supply pins of cells, memories and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails, and straps over the strip and along the east margin
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set strip_end [expr {$partition_x - $spine_channel}]

# Centre one pair of strip straps on the memories' periphery, where the supply stripes are short
set memory [lindex [instances_of $key_table_master] 0]
set master [$memory getMaster]
set edge [pin_edge $master]
set periphery [microns [expr {max([$master getWidth], [$master getHeight])}]]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set depth [dict get [list bottom [$box yMax] top [expr {[$master getHeight] - [$box yMin]}] \
        left [$box xMax] right [expr {[$master getWidth] - [$box xMin]}]] $edge]
      set periphery [expr {min($periphery, [microns $depth])}]
    }
  }
}
set memory_x1 [microns [[$memory getBBox] xMax]]
set pair_centre [expr {$memory_x1 - $periphery / 2.0}]
set strip_offset [snap [expr {fmod($pair_centre - ($strap_width + $strap_spacing) / 2.0 - $core_x0, $strap_pitch)}] 0.01]
set strip_straps [expr {int(($strip_end - $core_x0 - $strip_offset - 2 * $strap_width - $strap_spacing) / $strap_pitch) + 1}]
puts [format "memory periphery %.2f um deep, strap pairs from %.2f um" $periphery [expr {$core_x0 + $strip_offset}]]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing \
  -offset $strip_offset -number_of_straps $strip_straps -extend_to_boundary
set margin_x [expr {$partition_x + $partition_width}]
set margin_pitch [expr {$core_x1 - $margin_x}]
add_pdn_stripe -grid core -layer TopMetal1 -width $margin_strap_width -pitch $margin_pitch \
  -spacing [expr {($margin_pitch - 2 * $margin_strap_width) / 2.0}] \
  -offset [expr {$margin_x - $core_x0 + $margin_pitch / 4.0 - $margin_strap_width / 2.0}] \
  -number_of_straps 1 -extend_to_boundary

# Lay the straps across the die, which are the supply pins
add_pdn_stripe -grid core -layer TopMetal2 -width $die_strap_width -pitch $die_strap_pitch \
  -offset $die_strap_offset -extend_to_boundary

# Join the rails to the straps through narrow via stacks
# A stack as wide as the 6 um strap blocked every upright track beneath it at each rail, and
# global routing overflowed under the strap pairs in the strip. Two columns of cuts carry the
# rails' few milliamps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the memories' pins, which the turn lays across the strip's straps
define_pdn_grid -name memories -macro -cells [list $key_table_master $synapse_master] -grid_over_boundary
add_pdn_connect -grid memories -layers {Metal4 TopMetal1}

# Join the partitions' supply pins from above
define_pdn_grid -name partitions -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen -failed_via_report $out/2_power_vias.rpt
inject_fault supply
check_supply_pins

foreach net $supply_nets {
  check_power_grid -net $net -floorplanning -error_file $out/2_power_$net.rpt
}

save_stage 2_power
