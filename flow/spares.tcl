# Spare cells

# List the register places in microns, spares left out
proc spare_registers {} {
  set places {}
  foreach cell [get_cells -quiet -filter "is_sequential == 1" *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [$box xCenter]]
    set y [microns [$box yCenter]]
    # Global placement can leave a register over a memory's halo; take the free row site that
    # legalisation will move it to
    set site [spare_site $x $y 0.0]
    if {[llength $site] == 3} {
      lassign $site x row_y
      set y [expr {$row_y + $::spare_row_height / 2.0}]
    }
    lappend places [list $x $y]
  }
  return $places
}

# Cut the rows into free pieces, by row height, around blocks and hard blockages
proc spare_row_pieces {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [box_microns [$inst getBBox]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [box_microns [$blockage getBBox]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] rx0 ry0 rx1 ry1
    set pieces [list [list $rx0 $rx1]]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $ry0 + 1e-6 || $by0 >= $ry1 - 1e-6} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$bx1 <= $px0 || $bx0 >= $px1} {
          lappend kept $piece
          continue
        }
        if {$bx0 > $px0} {
          lappend kept [list $px0 $bx0]
        }
        if {$bx1 < $px1} {
          lappend kept [list $bx1 $px1]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      dict lappend rows $ry0 [list {*}$piece $rx0 [$row getOrient]]
    }
  }
  set ::spare_rows $rows
  set ::spare_taken {}
  set ::spare_row_ys [lsort -real [dict keys $rows]]
  set ::spare_row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set ::spare_site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
}

# Find the free site nearest a point for a cell of a width, as {x y orient}
proc spare_site {x y width} {
  set ys $::spare_row_ys
  set half [expr {$::spare_row_height / 2.0}]
  set low 0
  set high [expr {[llength $ys] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $ys $middle] + $half < $y} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  set best {}
  set best_distance 1e12
  foreach step {-1 1} {
    set index [expr {$step < 0 ? $low : $low + 1}]
    while {$index >= 0 && $index < [llength $ys]} {
      set row_y [lindex $ys $index]
      set dy [expr {abs($row_y + $half - $y)}]
      if {$dy >= $best_distance} {
        break
      }
      set taken [expr {[dict exists $::spare_taken $row_y] ? [dict get $::spare_taken $row_y] : {}}]
      foreach piece [dict get $::spare_rows $row_y] {
        lassign $piece x0 x1 origin orient
        if {$x1 - $x0 < $width} {
          continue
        }
        # Try the place at the point, then beside each spare already in the row
        set wanted [list [expr {$x - $width / 2.0}]]
        foreach interval $taken {
          lappend wanted [lindex $interval 1] [expr {[lindex $interval 0] - $width}]
        }
        foreach want $wanted {
          set left [expr {min(max($want, $x0), $x1 - $width)}]
          set sites [expr {ceil(($left - $origin) / $::spare_site_width - 1e-6)}]
          set left [expr {$origin + $sites * $::spare_site_width}]
          if {$left + $width > $x1 + 1e-6} {
            set left [expr {$left - $::spare_site_width}]
          }
          if {$left < $x0 - 1e-6} {
            continue
          }
          set overlaps 0
          foreach interval $taken {
            if {$left < [lindex $interval 1] - 1e-6 && $left + $width > [lindex $interval 0] + 1e-6} {
              set overlaps 1
              break
            }
          }
          if {$overlaps} {
            continue
          }
          set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $left $row_y $orient]
          }
        }
      }
      incr index $step
    }
  }
  if {$best eq ""} {
    error "no free row near [format %.1f $x] [format %.1f $y] um for a spare cell"
  }
  return $best
}

# List the registers within a distance of a point
proc spare_reached {x y distance registers buckets} {
  set size $::spare_reach
  set bx [expr {int(floor($x / $size))}]
  set by [expr {int(floor($y / $size))}]
  set found {}
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {![dict exists $buckets $i,$j]} {
        continue
      }
      foreach index [dict get $buckets $i,$j] {
        lassign [lindex $registers $index] rx ry
        if {hypot($rx - $x, $ry - $y) <= $distance} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# Find the cluster centres beside each memory's pin edge
proc spare_macro_anchors {} {
  set anchors {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni $::kit_macros} {
      continue
    }
    lassign [box_microns [$inst getBBox]] mx0 my0 mx1 my1
    set sides {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
      set distances [list left [expr {$px0 - $mx0}] right [expr {$mx1 - $px1}] \
        bottom [expr {$py0 - $my0}] top [expr {$my1 - $py1}]]
      set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      dict lappend sides $side [list [expr {($px0 + $px1) / 2.0}] [expr {($py0 + $py1) / 2.0}]]
    }
    set side ""
    set most 0
    dict for {name pins} $sides {
      if {[llength $pins] > $most} {
        set side $name
        set most [llength $pins]
      }
    }
    set xs [lsort -real [lmap pin [dict get $sides $side] { lindex $pin 0 }]]
    set ys [lsort -real [lmap pin [dict get $sides $side] { lindex $pin 1 }]]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
    set out [expr {2.0 * $::spare_row_height}]
    switch $side {
      left   { set x [expr {$mx0 - $out}] }
      right  { set x [expr {$mx1 + $out}] }
      bottom { set y [expr {$my0 - $out}] }
      top    { set y [expr {$my1 + $out}] }
    }
    lappend anchors [list $x $y "pin edge of [$inst getName] ($side)"]
  }
  return $anchors
}

# Find cluster centres along the die edge that holds the named ports, one for every twice the reach
proc spare_port_anchors {patterns} {
  set block [ord::get_db_block]
  set points {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
          lassign [box_microns [$bpin getBBox]] px0 py0 px1 py1
          lappend points [list [expr {($px0 + $px1) / 2.0}] [expr {($py0 + $py1) / 2.0}]]
        }
        break
      }
    }
  }
  if {[llength $points] == 0} {
    error "no port matches $patterns for the spare clusters"
  }
  lassign [box_microns [$block getCoreArea]] cx0 cy0 cx1 cy1
  set x [mean_of [lmap point $points { lindex $point 0 }]]
  set y [mean_of [lmap point $points { lindex $point 1 }]]
  set edge [lindex [lsort -real -stride 2 -index 1 [list west [expr {$x - $cx0}] east [expr {$cx1 - $x}] \
    south [expr {$y - $cy0}] north [expr {$cy1 - $y}]]] 0]
  set along [expr {$edge in {west east} ? 1 : 0}]
  set values [lsort -real [lmap point $points { lindex $point $along }]]
  set first [lindex $values 0]
  set span [expr {[lindex $values end] - $first}]
  # Space them so that they alone reach every register within the edge's depth
  set planned [expr {$::spare_reach - $::spare_margin}]
  set half [expr {sqrt(max(1.0, $planned * $planned - $::spare_edge_depth * $::spare_edge_depth))}]
  set count [expr {max(1, int(ceil($span / (2.0 * $half))))}]
  set inside [expr {2.0 * $::spare_row_height}]
  set anchors {}
  for {set k 0} {$k < $count} {incr k} {
    set position [expr {$first + ($k + 0.5) * $span / $count}]
    switch $edge {
      west  { set point [list [expr {$cx0 + $inside}] $position] }
      east  { set point [list [expr {$cx1 - $inside}] $position] }
      south { set point [list $position [expr {$cy0 + $inside}]] }
      north { set point [list $position [expr {$cy1 - $inside}]] }
    }
    lappend anchors [list {*}$point "$edge edge of $patterns"]
  }
  return $anchors
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Place spare clusters so that every register lies within the reach of one, and tie their inputs
# Clusters are planned within the reach less a margin, which covers legalisation and the cluster's
# own spread. The memories' pin edges and the port edge get a cluster first; the fewest further
# clusters that cover the remaining registers are then chosen greedily on a grid.
proc insert_spares {} {
  set block [ord::get_db_block]
  set started [clock milliseconds]
  spare_row_pieces
  set registers [spare_registers]
  set buckets {}
  set index 0
  foreach place $registers {
    lassign $place x y
    dict lappend buckets "[expr {int(floor($x / $::spare_reach))}],[expr {int(floor($y / $::spare_reach))}]" $index
    incr index
  }
  set planned [expr {$::spare_reach - $::spare_margin}]

  # Anchor clusters at the memories and the port edge
  set centres {}
  set reasons {}
  foreach anchor [concat [spare_macro_anchors] [spare_port_anchors $::spare_ports]] {
    lassign $anchor x y reason
    lassign [spare_site $x $y 0.0] sx sy
    lappend centres [list $sx [expr {$sy + $::spare_row_height / 2.0}]]
    lappend reasons $reason
  }
  array set covered {}
  foreach centre $centres {
    foreach index [spare_reached {*}$centre $planned $registers $buckets] {
      set covered($index) 1
    }
  }

  # Cover the remaining registers greedily from grid points
  lassign [box_microns [$block getCoreArea]] cx0 cy0 cx1 cy1
  set candidates {}
  set seen {}
  for {set x [expr {$cx0 + $::spare_grid / 2.0}]} {$x < $cx1} {set x [expr {$x + $::spare_grid}]} {
    for {set y [expr {$cy0 + $::spare_grid / 2.0}]} {$y < $cy1} {set y [expr {$y + $::spare_grid}]} {
      if {[llength [spare_reached $x $y $::spare_reach $registers $buckets]] == 0} {
        continue
      }
      lassign [spare_site $x $y 0.0] sx sy
      set key [format "%.2f %.2f" $sx [expr {$sy + $::spare_row_height / 2.0}]]
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      set reach [spare_reached {*}$key $planned $registers $buckets]
      set left [llength [lmap index $reach { if {[info exists covered($index)]} continue; set index }]]
      if {$left > 0} {
        lappend candidates [list $left $key $reach]
      }
    }
  }
  set candidates [lsort -integer -decreasing -index 0 $candidates]
  while {[llength $candidates] > 0} {
    lassign [lindex $candidates 0] stale key reach
    set candidates [lrange $candidates 1 end]
    set left [llength [lmap index $reach { if {[info exists covered($index)]} continue; set index }]]
    if {$left == 0} {
      continue
    }
    if {[llength $candidates] > 0 && $left < [lindex $candidates 0 0]} {
      lappend candidates [list $left $key $reach]
      set candidates [lsort -integer -decreasing -index 0 $candidates]
      continue
    }
    lappend centres $key
    lappend reasons "covers $left registers"
    foreach index $reach {
      set covered($index) 1
    }
  }

  # Drop greedy clusters that later ones made redundant, the last first
  array set users {}
  set reaches {}
  foreach centre $centres {
    set reach [spare_reached {*}$centre $planned $registers $buckets]
    lappend reaches $reach
    foreach index $reach {
      incr users($index)
    }
  }
  set anchors [expr {[llength $centres] - [llength [lsearch -all $reasons covers*]]}]
  for {set k [expr {[llength $centres] - 1}]} {$k >= $anchors} {incr k -1} {
    set needed 0
    foreach index [lindex $reaches $k] {
      if {$users($index) < 2} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      foreach index [lindex $reaches $k] {
        incr users($index) -1
      }
      set centres [lreplace $centres $k $k]
      set reasons [lreplace $reasons $k $k]
    }
  }
  set open [expr {[llength $registers] - [array size covered]}]
  if {$open > 0} {
    set far {}
    set index 0
    foreach place $registers {
      if {![info exists covered($index)] && [llength $far] < 5} {
        lappend far "([format %.1f [lindex $place 0]], [format %.1f [lindex $place 1]])"
      }
      incr index
    }
    error "$open registers lie farther than $planned um from every spare cluster, such as at [join $far {, }]"
  }

  # Count the placed cells before the spares
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      incr placed
    }
  }

  # Add clusters where they are farthest from the others until the spares reach their planned share
  # The count grows by about a tenth from here to the final layout, so the plan's share lies above
  # the final bound.
  set per_cluster 0
  foreach {master_name count} $::spare_cluster {
    incr per_cluster $count
  }
  set wanted [expr {int(ceil($::spare_plan_share / 100.0 * $placed / $per_cluster))}]
  while {[llength $centres] < $wanted} {
    set best {}
    set best_distance -1.0
    foreach key [dict keys $seen] {
      lassign $key x y
      set nearest 1e12
      foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
      if {$nearest > $best_distance} {
        set best_distance $nearest
        set best $key
      }
    }
    if {$best eq ""} {
      break
    }
    lappend centres $best
    lappend reasons [format "share, %.1f um from the nearest cluster" $best_distance]
  }

  # Make each cluster in three rows about its centre, inputs tied in groups of the tie fanout
  set db [ord::get_db]
  set tie [$db findMaster $::spare_tie]
  set tie_output [lindex [lmap mterm [$tie getMTerms] { if {[$mterm getIoType] eq "OUTPUT"} { set mterm } else continue }] 0]
  set rows 3
  set cluster 0
  set gates {}
  set flops {}
  set ties {}
  foreach centre $centres reason $reasons {
    lassign $centre cx cy
    set members {}
    foreach {master_name count} $::spare_cluster {
      set kind [regsub {^sg13g2_(.*)_\d+$} $master_name {\1}]
      for {set k 0} {$k < $count} {incr k} {
        lappend members [list spare_${cluster}_${kind}_$k $master_name]
      }
    }
    set inputs 0
    foreach member $members {
      set master [$db findMaster [lindex $member 1]]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
    }
    set tie_count [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    for {set k 0} {$k < $tie_count} {incr k} {
      lappend members [list spare_${cluster}_tie_$k $::spare_tie]
    }
    set width 0.0
    foreach member $members {
      set width [expr {$width + [microns [[$db findMaster [lindex $member 1]] getWidth]]}]
    }
    set row_width [expr {$width / $rows}]
    set x [expr {$cx - $row_width / 2.0}]
    set row 0
    foreach member $members {
      lassign $member name master_name
      set master [$db findMaster $master_name]
      set cell_width [microns [$master getWidth]]
      if {$x + $cell_width > $cx + $row_width / 2.0 + 2.0 && $row < $rows - 1} {
        incr row
        set x [expr {$cx - $row_width / 2.0}]
      }
      set y [expr {$cy + ($row - ($rows - 1) / 2.0) * $::spare_row_height}]
      lassign [spare_site [expr {$x + $cell_width / 2.0}] $y $cell_width] sx sy orient
      make_instance $name $master_name
      set inst [$block findInst $name]
      $inst setOrient $orient
      $inst setLocation [dbu $sx] [dbu $sy]
      # Lock the spares where they are made, so that legalisation moves the logic round them and
      # each cluster keeps its shape
      $inst setPlacementStatus LOCKED
      dict lappend ::spare_taken $sy [list $sx [expr {$sx + $cell_width}]]
      set x [expr {$x + $cell_width}]
      if {$master_name eq $::spare_tie} {
        lappend ties $name
      } elseif {[$master isSequential]} {
        lappend flops $name
      } else {
        lappend gates $name
      }
    }

    # Tie the inputs, a new tie cell every tie fanout pins
    set tied 0
    set tie_index -1
    foreach member $members {
      lassign $member name master_name
      if {$master_name eq $::spare_tie} {
        continue
      }
      foreach iterm [[$block findInst $name] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$tied % $::spare_tie_fanout == 0} {
          incr tie_index
          set net spare_${cluster}_tie_${tie_index}_net
          make_net $net
          connect_pin $net spare_${cluster}_tie_$tie_index/[$tie_output getName]
        }
        connect_pin $net $name/[$mterm getName]
        incr tied
      }
    }
    dict set ::spare_plan $cluster [list $cx $cy $reason]
    incr cluster
  }

  # Keep gates, ties and tie nets as they are; flops stay free for the clock tree builder
  set_dont_touch [concat $gates $ties]
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      set_dont_touch [$net getName]
    }
  }
  puts [format "spares: %d clusters, %d gates, %d flip-flops, %d tie cells (%.2f %% of %d placed cells, ties aside) in %.1f s" \
    $cluster [llength $gates] [llength $flops] [llength $ties] \
    [expr {100.0 * ([llength $gates] + [llength $flops]) / $placed}] $placed \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
  dict for {index plan} $::spare_plan {
    lassign $plan x y reason
    puts [format "  cluster %d at %.1f %.1f um: %s" $index $x $y $reason]
  }
}

# Report the placed spares: clusters, cells by type, ties, register reach and utilization
proc report_spares {} {
  set block [ord::get_db_block]
  set by_type {}
  set clusters {}
  set spare_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "spare [$inst getName] is not placed"
    }
    set spare_area [expr {$spare_area + $area}]
    dict incr by_type [$master getName]
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [microns [$box xCenter]] [microns [$box yCenter]]]
  }
  set centres {}
  set moved 0.0
  dict for {cluster places} $clusters {
    set x [mean_of [lmap place $places { lindex $place 0 }]]
    set y [mean_of [lmap place $places { lindex $place 1 }]]
    lappend centres [list $x $y]
    if {[info exists ::spare_plan] && [dict exists $::spare_plan $cluster]} {
      lassign [dict get $::spare_plan $cluster] px py
      set moved [expr {max($moved, hypot($x - $px, $y - $py))}]
    }
  }
  puts "spares by type:"
  dict for {master count} $by_type {
    puts [format "  %-16s %4d" $master $count]
  }
  set worst 0.0
  set worst_name ""
  foreach cell [get_cells -quiet -filter "is_sequential == 1" *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [$box xCenter]]
    set y [microns [$box yCenter]]
    set nearest 1e12
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  puts [format "spares: %d clusters, worst register %.1f um from a cluster centre (%s), reach %.1f um, centres moved up to %.1f um" \
    [dict size $clusters] $worst $worst_name $::spare_reach $moved]
  if {$worst > $::spare_reach} {
    error [format "register %s lies %.1f um from the nearest spare cluster, over the reach of %.1f um" $worst_name $worst $::spare_reach]
  }
  set free [spare_free_area]
  puts [format "spares: utilization %.2f %% with spares, %.2f %% without (spares %.0f um2)" \
    [expr {100.0 * $cell_area / $free}] [expr {100.0 * ($cell_area - $spare_area) / $free}] $spare_area]
}

# Measure the free core as the utilization report does
proc spare_free_area {} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend kept [box_microns [$inst getBBox]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend kept [box_microns [$blockage getBBox]]
    }
  }
  lassign [box_microns [$block getCoreArea]] cx0 cy0 cx1 cy1
  set clipped {}
  foreach box $kept {
    lassign $box x0 y0 x1 y1
    set box [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
    if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
      lappend clipped $box
    }
  }
  return [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $clipped]}]
}
