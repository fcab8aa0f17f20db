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

# Stitch each chain
# A lockup latch opens every chain segment that follows a crossing between levels: each partition
# chain in the partition, and at the top the segment after partition 3, since top chain k runs
# from scan_in[k] through chain k of partitions 0 to 3 and then through top segment k. Each
# partition's scan_in then meets the same net as in the RTL, and scan_out comes from a flip-flop.
# The latch is open while the clock of the segment's first flip-flop is high: data launched by a
# later upstream clock still passes within that half cycle, and data from an earlier one waits for
# the edge at which the flip-flop samples.
set lockup [$db findMaster $scan_lockup]
if {$lockup eq "NULL" || [$lockup findMTerm GATE] eq "NULL"} {
  error "$scan_lockup is no latch that is open while GATE is high"
}
set core [$block getCoreArea]
set scan_input_buffer [$db findMaster sg13g2_buf_2]

set k 0
foreach chain $chains {
  set net [port_net_forward "scan_in\[$k\]"]
  if {$net eq "NULL"} {
    set net [new_net "scan_in_$k"]
    [$block findBTerm "scan_in\[$k\]"] connect $net
  }
  set target [[lindex [[$block findBTerm "scan_in\[$k\]"] getBPins] 0] getBBox]

  # Pass the partitions first, in order
  foreach partition $partitions {
    rewire [$partition findITerm "scan_in\[$k\]"] $net
    set net [new_net "scan_[$partition getName]_$k"]
    rewire [$partition findITerm "scan_out\[$k\]"] $net
    set target [[$partition findITerm "scan_out\[$k\]"] getBBox]
  }

  # Open the segment with the latch, beside the pin that feeds it
  set latch [odb::dbInst_create $block $lockup "scan_lockup_$k"]
  set x [expr {min(max([$target xCenter], [$core xMin]), [$core xMax] - [$lockup getWidth])}]
  set y [expr {min(max([$target yCenter], [$core yMin]), [$core yMax] - [$lockup getHeight])}]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED

  # Buffer an input port, so that no port meets the latch directly
  if {[llength $partitions] == 0} {
    set buffer [odb::dbInst_create $block $scan_input_buffer "scan_in_buffer_$k"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [new_net "scan_in_buffer_${k}_net"]
    [$buffer findITerm X] connect $net
  }

  [$latch findITerm D] connect $net
  [$latch findITerm GATE] connect [[[lindex $chain 0] findITerm CLK] getNet]
  set net [new_net "scan_lockup_${k}_net"]
  [$latch findITerm Q] connect $net

  foreach inst $chain {
    rewire [$inst findITerm SCD] $net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [new_net "scan_q_[$inst getName]"]
    }
    set net [$output getNet]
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
  puts "chain $k: [llength $partitions] partitions, a lockup latch, [llength $chain] cells"
  incr k
}

# Take the buffers that placement strung on scan_en off again
# Placement's repair chains them, about 27 deep at the partition, so the tree is built anew.
set root [[$block findBTerm scan_en] getNet]
set enable_pins {}
set strung {}
set front [list $root 0]
while {[llength $front] > 0} {
  set next {}
  foreach {net inverted} $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst]} {
        lappend strung $inst
        lappend next [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend strung $inst
        lappend next [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } elseif {$inverted} {
        error "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
      } else {
        lappend enable_pins $iterm
      }
    }
  }
  set front $next
}
foreach inst $strung {
  odb::dbInst_destroy $inst
}
puts "scan_en: took [llength $strung] buffers and inverters off [llength $enable_pins] pins"

# Cut a list of {x y pin} into groups of at most size, halving across the longer side
proc split_groups {nodes size} {
  set count [llength $nodes]
  if {$count <= $size} {
    return [list $nodes]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set low [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
  return [concat [split_groups [lrange $sorted 0 [expr {$low - 1}]] $size] \
    [split_groups [lrange $sorted $low end] $size]]
}

# Drive a group from a new buffer, unless a place is given at the member nearest its centre
# The centre of a wide group can fall on a block, from which legalization moves a cell far.
proc drive_group {name master group {place {}}} {
  set block [ord::get_db_block]
  if {$place eq ""} {
    set x 0
    set y 0
    foreach node $group {
      incr x [lindex $node 0]
      incr y [lindex $node 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set nearest {}
    foreach node $group {
      set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [lrange $node 0 1]]
      }
    }
    set place [lindex $nearest 1]
  }
  lassign $place x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [new_net ${name}_net]
  [$inst findITerm X] connect $net
  foreach node $group {
    rewire [lindex $node 2] $net
  }
  set cell [$inst getMaster]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return [list $x $y [$inst findITerm A]]
}

# Build the scan_en tree by location, from the pins up to a buffer at the port
set nodes {}
foreach iterm $enable_pins {
  set box [$iterm getBBox]
  lappend nodes [list [$box xCenter] [$box yCenter] $iterm]
}
set depth 0
set buffers 0
while {[llength $nodes] > $scan_enable_fanout} {
  set parents {}
  set index 0
  set master [expr {$depth == 0 ? $scan_enable_leaf : $scan_enable_trunk}]
  foreach group [split_groups $nodes $scan_enable_fanout] {
    lappend parents [drive_group "scan_en_tree_${depth}_$index" $master $group]
    incr index
  }
  incr buffers $index
  set nodes $parents
  incr depth
}
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set top [drive_group scan_en_tree_root $scan_enable_trunk $nodes [list [$port_box xCenter] [$port_box yCenter]]]
rewire [lindex $top 2] $root
incr buffers
incr depth
puts "scan_en tree: $buffers buffers in $depth levels to [llength $enable_pins] pins"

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
check_supply_pins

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

# Keep the scan input buffers through timing repair, which removes buffers that serve no slack
foreach inst [$block getInsts] {
  if {[string match scan_in_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Keep the port buffers through later repairs
# Setup repair after the clock tree removed the buffer on fb_valid, a port with a tight budget, and
# left the port on logic, which sign-off does not accept.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "port buffers kept through repair: $kept"

save_stage 5_scan_stitch
