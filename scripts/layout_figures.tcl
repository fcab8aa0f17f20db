# Utilization and channels of one level

source scripts/flat_design.tcl
set level [setting LAYOUT_LEVEL]
set database [setting LAYOUT_DATABASE]
set partition [setting LAYOUT_BLOCK ""]
need_file $database "database of $level"
if {[file extension $database] eq ".def"} {
  foreach lef [setting LAYOUT_LEFS] {
    need_file $lef "LEF for $database"
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc microns {value} {
  return [expr {$value / $::units}]
}

# Measure the area of a union of boxes {x0 y0 x1 y1}
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set index 0} {$index < [llength $xs] - 1} {incr index} {
    set left [lindex $xs $index]
    set right [lindex $xs [expr {$index + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top ""
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        set covered [expr {$covered + $y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        set covered [expr {$covered + $y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

# Clip a box to the core
proc clip {box core} {
  lassign $box x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  set box [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
  lassign $box x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    return ""
  }
  return $box
}

proc box_of {rect} {
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

# Sum the cells and the blocked core
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $core cx0 cy0 cx1 cy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
set blocked {}
set cell_area 0.0
set cells 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [clip [box_of [$inst getBBox]] $core]
    if {$box ne ""} {
      lappend blocked $box
    }
    if {[$master getName] eq $partition} {
      lappend partitions [list [$inst getName] [box_of [$inst getBBox]]]
    }
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach blockage [$block getBlockages] {
  set box [clip [box_of [$blockage getBBox]] $core]
  if {$box ne ""} {
    lappend blocked $box
  }
}
set blocked_area [union_area $blocked]
set free_area [expr {$core_area - $blocked_area}]
set utilization [expr {$free_area > 0 ? 100.0 * $cell_area / $free_area : 0.0}]
puts [format "%s: %d cells, %.0f um2 over %.0f um2 free of %.0f um2 core, utilization %.2f %%" \
  $level $cells $cell_area $free_area $core_area $utilization]

# Measure the channels between partitions stacked in a column
set channels {}
set east_margin null
if {[llength $partitions] > 0} {
  set sorted [lsort -real -index {1 1} $partitions]
  for {set index 0} {$index < [llength $sorted] - 1} {incr index} {
    lassign [lindex $sorted $index] below below_box
    lassign [lindex $sorted [expr {$index + 1}]] above above_box
    if {[lindex $below_box 2] <= [lindex $above_box 0] || [lindex $above_box 2] <= [lindex $below_box 0]} {
      continue
    }
    set width [expr {[lindex $above_box 1] - [lindex $below_box 3]}]
    puts [format "channel between %s and %s: %.2f um" $below $above $width]
    lappend channels [json_object [list below [json_string $below] above [json_string $above] width_um [format %.3f $width]]]
  }
  set east [tcl::mathfunc::max {*}[lmap item $partitions { lindex $item 1 2 }]]
  set east_margin [format %.3f [expr {[lindex $die 2] - $east}]]
  puts "east margin: $east_margin um"
}

write_figures [setting LAYOUT_FIGURES] [list level [json_string $level] database [json_string $database] \
  die_width_um [format %.3f [expr {[lindex $die 2] - [lindex $die 0]}]] \
  die_height_um [format %.3f [expr {[lindex $die 3] - [lindex $die 1]}]] \
  core_area_um2 [format %.1f $core_area] blocked_area_um2 [format %.1f $blocked_area] \
  free_area_um2 [format %.1f $free_area] cells $cells cell_area_um2 [format %.1f $cell_area] \
  utilization_pct [format %.3f $utilization] partitions [llength $partitions] \
  channels [json_array $channels] east_margin_um $east_margin]
