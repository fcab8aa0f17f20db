# Bank off the manufacturing grid

if {$::fault_point eq "blocks"} {
  set bank [lindex [sort_by_index [instances_of $::bank_master] $::bank_index] 2]
  lassign [$bank getLocation] x y
  $bank setPlacementStatus PLACED
  $bank setLocation [expr {$x + 1}] $y
  $bank setPlacementStatus FIRM
}
