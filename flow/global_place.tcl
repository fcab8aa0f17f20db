# Global placement

source flow/common.tcl
load_stage 3_scan_swap
read_constraints
check_constraints
set_routing_layers -signal $signal_layers

# Buffer the ports
buffer_ports

global_placement -timing_driven -density $place_density

# Bring the cells that placement left on blocks out on the side of the pins that they connect
# Legalization otherwise moves each to the nearest free row, at the top up to 600 um from its
# logic and across a partition.
set block [ord::get_db_block]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc covering_block {x y blocks} {
  foreach box $blocks {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}
set rescued 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set box [$inst getBBox]
  set cover [covering_block [$box xCenter] [$box yCenter] $blocks]
  if {$cover eq ""} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 20} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set other_box [[$other getInst] getBBox]
        incr x [$other_box xCenter]
        incr y [$other_box yCenter]
        incr count
      }
    }
  }
  if {$count == 0} {
    continue
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  lassign $cover x0 y0 x1 y1
  if {[covering_block $x $y $blocks] eq $cover} {
    set exits [list [list [expr {$x - $x0}] [expr {$x0 - [$master getWidth]}] $y] \
      [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - [$master getHeight]}]] \
      [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
  }
  $inst setLocation $x $y
  incr rescued
}
puts "moved $rescued cells off blocks"
global_connect
check_supply_pins
check_blocks

utilization
save_stage 4_global_place
