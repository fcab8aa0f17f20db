# Supply strap that reaches nothing

if {$::fault_point eq "supply"} {
  set net [[ord::get_db_block] findNet VDD]
  set wire [odb::dbSWire_create $net ROUTED]
  set layer [[ord::get_db_tech] findLayer Metal3]
  odb::dbSBox_create $wire $layer [dbu 20.0] [dbu 20.0] [dbu 60.0] [dbu 22.0] STRIPE
  puts "fault: lone VDD strap on Metal3"
}
