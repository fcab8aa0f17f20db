# Flow set-up

set level $::env(LEVEL)
set out $::env(FLOW_OUT)/$level
file mkdir $out
source flow/$level/settings.tcl

# Name the kit views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Take the slow corner unless FLOW_CORNER names another
# The kit names the fast corner of its memories at -55 C and that of its cells at -40 C.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corner slow
if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
  set corner $::env(FLOW_CORNER)
}
lassign [dict get $corner_views $corner] cell_corner macro_corner
set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib

proc read_libraries {} {
  read_liberty $::cell_lib
  foreach macro $::kit_macros {
    read_liberty $::sram_views/lib/${macro}_$::macro_corner.lib
  }
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

proc read_views {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach macro $::kit_macros {
    read_lef $::sram_views/lef/$macro.lef
  }
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  read_libraries
}

# Read the constraints, stopping on any warning but those a caller allows
# A name that matches nothing is only a warning to read_sdc, and the constraint is then lost.
if {![info exists allowed_constraint_warnings]} {
  set allowed_constraint_warnings {}
}

proc read_constraints {} {
  set sdc $::env(SDC)
  if {![file exists $sdc]} {
    error "constraints $sdc not found"
  }
  set references [port_references]
  if {[dict size $references] > 0} {
    foreach command {set_input_delay set_output_delay} {
      rename ::$command ::flow_sdc_$command
      interp alias {} ::$command {} ::port_delay_at_corner $command $references
    }
  }
  set failed [catch {tee -variable messages [list read_sdc $sdc]} result]
  if {[dict size $references] > 0} {
    foreach command {set_input_delay set_output_delay} {
      interp alias {} ::$command {}
      rename ::flow_sdc_$command ::$command
    }
  }
  if {$failed} {
    error $result
  }
  set warnings {}
  foreach warning [regexp -all -inline -line {^(?:\[WARNING [^\]]*\]|Warning:).*$} $messages] {
    if {![regexp {\[WARNING (\S+)\]} $warning -> code] || $code ni $::allowed_constraint_warnings} {
      lappend warnings $warning
    }
  }
  if {[llength $warnings] > 0} {
    foreach warning $warnings {
      puts "constraint fault: $warning"
    }
    error "constraints $sdc: [llength $warnings] warnings while reading"
  }
  puts "constraints $sdc read in mode $::env(SIGNOFF_MODE) without warnings"
  # A level may bound the slew that repair works to, below the cells' own limit
  if {[info exists ::repair_max_transition]} {
    set_max_transition $::repair_max_transition [current_design]
    puts "repair bounds slews at $::repair_max_transition ns"
  }
  if {[dict size $references] > 0} {
    puts "port budgets count from [dict get $references max] for setup and [dict get $references min] for hold"
  }
  source $::platform/setRC.tcl
  set_kit_via_resistances
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

# Give the via layers the kit's resistance again
# The platform's wire values set a tenth of it, which made clock arrivals read up to 0.08 ns
# early at the slow corner against sign-off's extraction.
proc set_kit_via_resistances {} {
  if {![info exists ::kit_via_resistances]} {
    set file [open $::platform/lef/sg13g2_tech.lef]
    set text [read $file]
    close $file
    set ::kit_via_resistances {}
    foreach {match layer body} [regexp -all -inline {LAYER (\S+)\s+TYPE CUT ;(.*?)END \1} $text] {
      if {[regexp {RESISTANCE ([0-9.]+) ;} $body -> ohms]} {
        dict set ::kit_via_resistances $layer $ohms
      }
    }
    if {[dict size $::kit_via_resistances] == 0} {
      error "no via resistance in the technology LEF"
    }
  }
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::kit_via_resistances {
    [$tech findLayer $layer] setResistance $ohms
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
}

# Extract the routed wires and give each corner its own capacitance
# Sign-off times the slow corner at 1.12 times the extracted capacitance and the fast one at
# 0.88 times. The factor goes into each corner's copy of the parasitics as its capacitance unit.
# The router's own extraction read clock stages up to 0.04 ns off the open extractor's on the
# same wires, and hold 0.026 ns better, so the open extractor writes the parasitics.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# With coupled, each coupling capacitance counts twice on the late side and not at all on the
# early side, the bound that the crosstalk check judges setup and hold by.
proc extract_corners {{coupling grounded}} {
  set nominal $::out/extracted_[pid].spef
  set ::env(EXTRACT_DEF) $::out/extracted_[pid].def
  set ::env(EXTRACT_SPEF) $nominal
  set ::env(EXTRACT_RULES) $::platform/rcx_patterns.rules
  set ::env(EXTRACT_LEFS) [concat $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef \
    [lmap macro $::kit_macros { string cat $::sram_views/lef/$macro.lef }] $::env(BLOCK_LEFS)]
  write_def $::env(EXTRACT_DEF)
  exec openroad -no_splash -no_init -exit -threads [ord::thread_count] flow/extract.tcl >& $::out/extracted_[pid].log
  file delete $::out/extracted_[pid].log
  set file [open $nominal]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "parasitics $nominal: no capacitance unit of 1 PF"
  }
  if {[llength [sta::scenes]] < 2} {
    set corners [list $::corner]
  } else {
    set corners [lmap scene [sta::scenes] { $scene name }]
  }
  foreach corner $corners {
    set scale [dict get $::capacitance_scale $corner]
    set copy $::out/extracted_[pid]_$corner.spef
    set file [open $copy w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
    set where [expr {[llength $corners] == 1 ? {} : [list -corner $corner]}]
    if {$coupling eq "coupled"} {
      set_operating_conditions -analysis_type on_chip_variation
      read_spef {*}$where -max -keep_capacitive_coupling -coupling_reduction_factor 2 $copy
      read_spef {*}$where -min -keep_capacitive_coupling -coupling_reduction_factor 0 $copy
    } else {
      read_spef {*}$where $copy
    }
    file delete $copy
    puts "parasitics at $corner: capacitance times $scale, coupling $coupling"
  }
  file delete $nominal $::env(EXTRACT_DEF)
}

# Find the registers that sign-off counts port budgets from, one at each corner
# Sign-off reads one corner at a time and takes the register nearest that corner's mean clock
# arrival. With both corners loaded, setup of the ports counts from the slow corner's register
# and hold from the fast one's. Empty before the tree, before the first reading of the
# constraints, or with one corner.
proc port_references {} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return {}
  }
  if {[info commands ::clock_arrival::sinks] eq "" || [llength [sta::scenes]] < 2 || [llength [all_clocks]] == 0} {
    return {}
  }
  set found [::clock_arrival::sinks clk]
  set references {}
  foreach {side corner} {max slow min fast} {
    if {![dict exists $found $corner]} {
      error "no clock arrivals at the $corner corner"
    }
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] }]
    dict set references $side [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  }
  return $references
}

# Set a port delay from the register of its side
proc port_delay_at_corner {command references args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [::flow_sdc_$command {*}$args]
  }
  set sides {}
  foreach side {max min} {
    if {"-$side" in $args} {
      lappend sides $side
    }
  }
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  foreach side $sides {
    set words [lreplace $args $at [expr {$at + 1}] -reference_pin [get_pins [dict get $references $side]]]
    if {"-$side" ni $words} {
      set words [linsert $words end-1 -$side]
    }
    ::flow_sdc_$command {*}$words
  }
}

# Stop on gaps in the constraints, such as an unconstrained endpoint
# Scan data pins that are still unconnected wait for the stitch, which follows global placement.
proc check_constraints {} {
  tee -variable report -quiet {check_setup -verbose}
  set faults {}
  set waiting 0
  set heading ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      continue
    }
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $heading] && [floating_scan_pin $item]} {
      incr waiting
      continue
    }
    dict lappend faults $heading $item
  }
  dict for {heading items} $faults {
    puts "constraint gap: $heading"
    foreach item [lrange $items 0 19] {
      puts "  $item"
    }
    if {[llength $items] > 20} {
      puts "  and [expr {[llength $items] - 20}] more"
    }
  }
  if {[dict size $faults] > 0} {
    error "constraints leave gaps in mode $::env(SIGNOFF_MODE)"
  }
  puts "constraints cover every endpoint in mode $::env(SIGNOFF_MODE) ($waiting scan data pins wait for the stitch)"
}

proc floating_scan_pin {name} {
  if {![regexp {^(.*)/SCD$} $name -> inst_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  return [expr {[[$inst findITerm SCD] getNet] eq "NULL"}]
}

# Stop on a supply pin that is on no net of its kind
proc check_supply_pins {} {
  set faults {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    puts "supply pins on no net of their kind: [lrange $faults 0 19]"
    error "[llength $faults] of $count supply pins are not on a supply net"
  }
  puts "supply pins: $count on their nets"
}

# Stop on a block that leaves the core, misses the manufacturing grid or overlaps another
proc check_blocks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid 1
  if {[$tech hasManufacturingGrid]} {
    set grid [$tech getManufacturingGrid]
  }
  set core [$block getCoreArea]
  set faults {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid != 0} {
        lappend faults "$name is off the [microns $grid] um grid at [box_microns $box]"
        break
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name at [box_microns $box] leaves the core [box_microns $core]"
    }
    foreach {other other_box} $placed {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend placed $name $box
  }
  foreach fault $faults {
    puts "block fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] faults in the block placement"
  }
  puts "blocks: [expr {[llength $placed] / 2}] placed legally"
}

# Break the design on purpose where a fault case asks for it
proc inject_fault {point} {
  if {![info exists ::env(FLOW_FAULT)] || $::env(FLOW_FAULT) eq ""} {
    return
  }
  set ::fault_point $point
  source $::env(FLOW_FAULT)
}

proc load_stage {name} {
  read_db $::out/$name.odb
  read_libraries
  puts "loaded $name"
}

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
  puts "saved $name"
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Round down to a grid in microns
proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000.0) / 1000.0}]
}

# Find the instances of a master, sorted by name
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Read an index from a hierarchical name
proc name_index {inst pattern} {
  if {![regexp -- $pattern [$inst getName] -> index]} {
    error "no index in [$inst getName] for $pattern"
  }
  return $index
}

# Sort instances by the index in their names
proc sort_by_index {insts pattern} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [name_index $inst $pattern] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Find the edge of a master that holds its signal pins
proc pin_edge {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set sums {bottom 0 top 0 left 0 right 0}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set distances [list bottom [$box yMin] top [expr {$height - [$box yMax]}] \
          left [$box xMin] right [expr {$width - [$box xMax]}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        dict incr sums $nearest
      }
    }
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

# Choose the orientation that turns the pin edge to a side
proc facing_orient {edge facing} {
  set turns {
    R0   {bottom bottom top top left left right right}
    MX   {bottom top top bottom left left right right}
    MY   {bottom bottom top top left right right left}
    R180 {bottom top top bottom left right right left}
    R90  {bottom right right top top left left bottom}
    R270 {bottom left left top top right right bottom}
  }
  foreach {orient map} $turns {
    if {[dict get $map $edge] eq $facing} {
      return $orient
    }
  }
  error "no orientation turns $edge pins to the $facing"
}

# Keep cells off a macro's sides, the pin side by a narrower margin
proc macro_halo {inst facing halo pin_halo} {
  lassign [box_microns [$inst getBBox]] mx0 my0 mx1 my1
  set x0 [expr {$mx0 - $halo}]
  set y0 [expr {$my0 - $halo}]
  set x1 [expr {$mx1 + $halo}]
  set y1 [expr {$my1 + $halo}]
  switch $facing {
    bottom { set y0 [expr {$my0 - $pin_halo}] }
    top    { set y1 [expr {$my1 + $pin_halo}] }
    left   { set x0 [expr {$mx0 - $pin_halo}] }
    right  { set x1 [expr {$mx1 + $pin_halo}] }
  }
  lassign [box_microns [[ord::get_db_block] getCoreArea]] cx0 cy0 cx1 cy1
  set region [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
  create_blockage -region $region -inst [$inst getName]
}

# List the buses among the ports
proc bus_names {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.+)\[\d+\]$} [$bterm getName] -> base]} {
      dict set names $base 1
    }
  }
  return [lsort [dict keys $names]]
}

# Lay tracks on the cells' grid
proc make_signal_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::track_pitch_x -y_offset 0 -y_pitch $::track_pitch_y
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Split the rows around the placement blockages
proc cut_rows_at_blockages {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    lappend boxes [box_microns [$blockage getBBox]]
  }
  set cut 0
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] rx0 ry0 rx1 ry1
    set pieces [list [list $rx0 $rx1]]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $ry0 || $by0 >= $ry1} {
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
    if {$pieces eq [list [list $rx0 $rx1]]} {
      continue
    }
    set site [$row getSite]
    set site_width [microns [$site getWidth]]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece px0 px1
      set x0 [expr {$rx0 + ceil(($px0 - $rx0) / $site_width - 1e-6) * $site_width}]
      set sites [expr {int(floor(($px1 - $x0) / $site_width + 1e-6))}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$index $site [dbu $x0] [dbu $ry0] $orient $direction $sites $spacing
        incr index
      }
    }
    incr cut
  }
  puts "cut $cut rows at [llength $boxes] blockages"
}

# Measure the area of a union of boxes {x0 y0 x1 y1}
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# Report standard-cell area over the core less blocks and blockages
proc utilization {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend kept [box_microns [$inst getBBox]]
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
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
  set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $clipped]}]
  puts [format "utilization %.2f %% (cells %.0f um2, free core %.0f um2)" \
    [expr {100.0 * $cell_area / $free}] $cell_area $free]
}
