# Scan cell swap

source flow/common.tcl
source flow/scan.tcl
load_stage 2_power

set block [ord::get_db_block]
set db [ord::get_db]
set enable [port_net_forward scan_en]
if {$enable eq "NULL"} {
  error "scan_en drives nothing"
}

# Replace each flip-flop by its scan twin under the same name
set swapped 0
foreach inst [scan_candidates] {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable
  incr swapped
}
puts "swapped $swapped flip-flops for scan cells"
global_connect
check_supply_pins

utilization
save_stage 3_scan_swap
