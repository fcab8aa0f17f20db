# Bank placed over its neighbour

if {$::fault_point eq "blocks"} {
  set banks [sort_by_index [instances_of $::bank_master] $::bank_index]
  set lower [[lindex $banks 0] getBBox]
  set bank [lindex $banks 1]
  $bank setPlacementStatus PLACED
  $bank setLocation [$lower xMin] [expr {[$lower yMin] + [dbu 50.0]}]
  $bank setPlacementStatus FIRM
}
