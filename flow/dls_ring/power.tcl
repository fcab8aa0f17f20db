# Partition power grid

source flow/common.tcl
load_stage 1_floorplan

# Join the supply pins of cells and banks
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails and the top straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary

# Join the rails to the straps through narrow via stacks
# A stack as wide as the 6 um strap blocked every upright track beneath it at each rail, and
# global routing overflowed on Metal2 under the straps beside the banks' pin edges.
add_pdn_connect -grid core -layers [list Metal1 $strap_layer] -max_columns $rail_via_columns

# Cross the banks' supply pins with straps
define_pdn_grid -name banks -macro -cells $bank_master -grid_over_boundary
add_pdn_stripe -grid banks -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid banks -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid banks -layers [list $macro_strap_layer $strap_layer]

pdngen -failed_via_report $out/2_power_vias.rpt
inject_fault supply
check_supply_pins

foreach net $supply_nets {
  check_power_grid -net $net -floorplanning -error_file $out/2_power_$net.rpt
}

save_stage 2_power
