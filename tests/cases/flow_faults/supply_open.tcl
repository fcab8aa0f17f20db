# Cell with an open supply pin

if {$::fault_point eq "supply"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore]} {
      [$inst findITerm VDD] disconnect
      puts "fault: [$inst getName]/VDD disconnected"
      break
    }
  }
}
