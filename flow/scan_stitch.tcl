# Scan chain stitch

source flow/common.tcl
source flow/scan.tcl
load_stage 4_global_place

set block [ord::get_db_block]
set db [ord::get_db]

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc rewire {term net} {
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}

proc centre_x {inst} {
  return [[$inst getBBox] xCenter]
}

proc centre_y {inst} {
  return [[$inst getBBox] yCenter]
}

# Collect the scan cells of this level
set cells {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && [$inst findITerm SCD] ne "NULL"} {
    lappend cells $inst
  }
}
puts "scan cells: [llength $cells]"

# Cut equal bands by height, each chain going east along the lower half and back west
set by_height [lsort -command {apply {{a b} {expr {[centre_y $a] - [centre_y $b]}}}} $cells]
set count [llength $by_height]
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set first [expr {$k * $count / $scan_chains}]
  set last [expr {($k + 1) * $count / $scan_chains - 1}]
  set band [lrange $by_height $first $last]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -command {apply {{a b} {expr {[centre_x $b] - [centre_x $a]}}}} [lrange $band $half end]]
  lappend chains [concat $outward $back]
}

# Find the partitions that the top chains pass through
set partitions {}
if {[info exists partition_master]} {
  set partitions [sort_by_index [instances_of $partition_master] $partition_index]
}

# Stitch each chain, ending it with a lockup latch where it leaves this level
set lockup [$db findMaster $scan_lockup]
set high [$db findMaster sg13g2_tiehi]
set k 0
foreach chain $chains {
  set net [port_net_forward "scan_in\[$k\]"]
  if {$net eq "NULL"} {
    set net [new_net "scan_in_$k"]
    [$block findBTerm "scan_in\[$k\]"] connect $net
  }
  foreach inst $chain {
    rewire [$inst findITerm SCD] $net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [new_net "scan_q_[$inst getName]"]
    }
    set net [$output getNet]
  }

  set tail [lindex $chain end]
  set latch [odb::dbInst_create $block $lockup "scan_lockup_$k"]
  set tie [odb::dbInst_create $block $high "scan_lockup_tie_$k"]
  foreach inst [list $latch $tie] {
    $inst setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
    $inst setPlacementStatus PLACED
  }
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect [[$tail findITerm CLK] getNet]
  [$tie findITerm L_HI] connect [new_net "scan_lockup_high_$k"]
  [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
  set net [new_net "scan_lockup_$k"]
  [$latch findITerm Q] connect $net

  foreach partition $partitions {
    rewire [$partition findITerm "scan_in\[$k\]"] $net
    set net [new_net "scan_[$partition getName]_$k"]
    rewire [$partition findITerm "scan_out\[$k\]"] $net
  }

  # Drive scan_out through the buffers that lead to it
  set sink [$block findBTerm "scan_out\[$k\]"]
  set old [$sink getNet]
  while {$old ne "NULL"} {
    set driver [driver_inst $old]
    if {$driver eq "" || ![is_buffer $driver] || [load_count $old] != 1} {
      break
    }
    set sink [$driver findITerm A]
    set old [$sink getNet]
  }
  rewire $sink $net
  puts "chain $k: [llength $chain] cells, [llength $partitions] partitions"
  incr k
}

# Remove ties and buffers left without loads, and empty nets
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [load_count $net] > 0} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
}
set emptied 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "removed $removed cells and $emptied nets left without loads"
global_connect

# Check the balance within the level
set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
set average [expr {double($count) / $scan_chains}]
set spread [expr {100.0 * max([tcl::mathfunc::max {*}$lengths] - $average, $average - [tcl::mathfunc::min {*}$lengths]) / $average}]
puts [format "chain lengths %s, average %.1f, largest deviation %.2f %%" $lengths $average $spread]
if {$spread > $scan_balance} {
  error "chains deviate by more than $scan_balance %"
}

save_stage 5_scan_stitch
