# Back-end set-up

source flow/common.tcl
source flow/$level/backend.tcl
set corners {slow fast}
set start_time [clock seconds]

# Name a partition view of another corner
proc corner_view {path corner} {
  regsub {_slow\.lib$} $path "_$corner.lib" path
  return $path
}

# Read every Liberty view once for each corner
proc read_corner_libraries {} {
  foreach name $::corners {
    lassign [dict get $::corner_views $name] cell_corner macro_corner
    read_liberty -corner $name $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $::kit_macros {
      read_liberty -corner $name $::sram_views/lib/${macro}_$macro_corner.lib
    }
    foreach lib $::env(BLOCK_LIBS) {
      set view [corner_view $lib $name]
      if {![file exists $view]} {
        error "partition view $view not found"
      }
      read_liberty -corner $name $view
    }
  }
}

# Load a stage at both corners with the constraints
# Once the tree is built, the constraints count the port budgets from the register nearest the
# mean clock arrival. They are read again once the wires are estimated or extracted (placement,
# global or extracted), since without wires that register can lie well off the mean.
proc load_corners {name {tree_built 1} {wires ""}} {
  set ::clock_tree_built $tree_built
  define_corners {*}$::corners
  read_db $::out/$name.odb
  read_corner_libraries
  set_dont_use $::dont_use_cells
  read_constraints
  set_routing_layers -signal $::signal_layers
  switch -- $wires {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    extracted { extract_corners }
    coupled { extract_corners coupled }
  }
  if {$wires ne "" && $tree_built} {
    read_constraints
  }
  puts "loaded $name at corners $::corners with wires from [expr {$wires eq "" ? "nowhere" : $wires}]"
}

# Read the arrival of the clock's rising edge at a pin, midway between early and late
# Behind an odd number of inverters the edge falls there.
proc clock_arrival {pin corner} {
  tee -variable text -quiet [list report_arrival -scene $corner -digits 5 $pin]
  if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    error "no clock arrival at $pin: $text"
  }
  if {$rise_early ne "---"} {
    return [expr {($rise_early + $rise_late) / 2.0}]
  }
  return [expr {($fall_early + $fall_late) / 2.0}]
}

# Average a list
proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the clock pins of a macro
# The memories' BIST clock pins have checks but no clock-to-output arc, so they count as clocks
# here, not as register clocks, or the hold margin into the memories misses their BIST inputs.
proc macro_clock_pins {inst} {
  set pins {}
  foreach pin [get_pins -quiet [$inst getName]/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Find the clock pins of the registers that launch into a macro or capture from it
proc macro_neighbours {inst} {
  set name [$inst getName]
  set data {}
  foreach pin [get_pins -quiet $name/*] {
    if {![get_property $pin is_clock]} {
      lappend data $pin
    }
  }
  set cells [concat [get_fanin -to $data -flat -startpoints_only -only_cells] \
    [get_fanout -from $data -flat -endpoints_only -only_cells]]
  set clock_pins {}
  foreach cell $cells {
    if {[get_full_name $cell] eq $name} {
      continue
    }
    foreach pin [get_pins -quiet [get_full_name $cell]/*] {
      if {[get_property $pin is_register_clock]} {
        dict set clock_pins [get_full_name $pin] 1
      }
    }
  }
  return [dict keys $clock_pins]
}

# The clock offset that a macro aims at: its own entry in macro_clock_offsets, a list of instance
# patterns and offsets where a level sets one, or else the level's offset
proc macro_offset {inst offset} {
  if {[info exists ::macro_clock_offsets]} {
    foreach {pattern own} $::macro_clock_offsets {
      if {[string match $pattern [$inst getName]]} {
        return $own
      }
    }
  }
  return $offset
}

# Find the kit's macros
proc kit_macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $::kit_macros} {
      lappend found $inst
    }
  }
  return $found
}

# Measure each macro's clock offset: its neighbours' mean arrival less its own
proc macro_offsets {corner} {
  set offsets {}
  foreach inst [kit_macro_instances] {
    set own {}
    foreach pin [macro_clock_pins $inst] {
      lappend own [clock_arrival $pin $corner]
    }
    set around {}
    foreach pin [macro_neighbours $inst] {
      lappend around [clock_arrival $pin $corner]
    }
    dict set offsets [$inst getName] [list [expr {[mean $around] - [mean $own]}] [mean $own] [mean $around] [llength $around]]
  }
  return $offsets
}

# List the nets from a sink's clock net up to the gate or port that roots its tree
# Each entry is {net driver_pin inverted}, inverted counting from the sink's own net.
proc clock_path_up {net} {
  set path {}
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend path [list $net "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      break
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }] 0] getNet]
  }
  return $path
}

# Count the loads of a net
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Give clock sinks a driver of their own, fed from their net or one further up the tree, whichever
# brings them, or the pins that they clock, nearest a target time
# The sinks share one net. The new driver is a buffer on a net of the sinks' polarity, or an
# inverter on one of the other, placed among the sinks or beside the net's driver. Each choice is
# timed on the placement, and the nearest whose slew at the sinks stays under the limit is kept.
# A leaf driver left without loads goes.
set offset_count 0
proc retarget_clock {pins target corner {measured {}}} {
  if {$measured eq ""} {
    set measured $pins
  }
  set block [ord::get_db_block]
  set leaf [$block findNet [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]]
  set leaf_name [$leaf getName]
  set now [mean [lmap pin $measured { clock_arrival $pin $corner }]]
  set best {}
  set best_error [expr {abs($now - $target)}]
  set index 0
  foreach step [clock_path_up $leaf] {
    lassign $step net driver inverted
    if {[incr index] > 1 && [load_count $net] >= $::max_clock_fanout} {
      continue
    }
    set masters [expr {$inverted ? $::offset_inverters : $::offset_buffers}]
    foreach master $masters {
      foreach place {sinks source} {
        set name [offset_driver $pins $leaf_name [$net getName] $master $place]
        estimate_parasitics -placement
        set time [mean [lmap pin $measured { clock_arrival $pin $corner }]]
        set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] slew_max }]]
        remove_offset_driver $name $pins $leaf_name
        if {$slew <= $::offset_max_slew && abs($time - $target) < $best_error} {
          set best [list [$net getName] $master $place $time $slew]
          set best_error [expr {abs($time - $target)}]
        }
      }
    }
  }
  estimate_parasitics -placement
  if {$best eq ""} {
    return [format "stays on %s at %.3f ns" $leaf_name $now]
  }
  lassign $best net_name master place time slew
  set name [offset_driver $pins $leaf_name $net_name $master $place]
  set removed ""
  if {[load_count $leaf] == 0} {
    foreach iterm [$leaf getITerms] {
      set removed [[$iterm getInst] getName]
      delete_instance $removed
    }
    delete_net $leaf_name
  }
  return [format "%s (%s beside the %s) from %s: %.3f ns, slew %.3f ns, was %.3f ns on %s%s" $name $master $place \
    $net_name $time $slew $now $leaf_name [expr {$removed ne "" ? ", removed $removed" : ""}]]
}

# Drive clock sinks from a new cell on another net, placed among them or beside that net's driver
proc offset_driver {pins leaf_name net_name master place} {
  set block [ord::get_db_block]
  set name clock_offset_[incr ::offset_count]
  make_instance $name $master
  make_net ${name}_net
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      connect_pin $net_name $name/[[$iterm getMTerm] getName]
    } elseif {[$iterm isOutputSignal]} {
      connect_pin ${name}_net $name/[[$iterm getMTerm] getName]
    }
  }
  set boxes {}
  if {$place eq "sinks"} {
    foreach pin $pins {
      regexp {^(.*)/[^/]+$} $pin -> sink
      lappend boxes [[$block findInst $sink] getBBox]
    }
  } else {
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend boxes [[$iterm getInst] getBBox]
      }
    }
  }
  set x [expr {round([mean [lmap box $boxes { $box xCenter }]])}]
  set y [expr {round([mean [lmap box $boxes { $box yCenter }]])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach pin $pins {
    disconnect_pin $leaf_name $pin
    connect_pin ${name}_net $pin
  }
  return $name
}

# Take a trial driver out again
proc remove_offset_driver {name pins leaf_name} {
  foreach pin $pins {
    disconnect_pin ${name}_net $pin
    connect_pin $leaf_name $pin
  }
  delete_instance $name
  delete_net ${name}_net
}

# List the register and gate clock pins under a clock net, through its buffers and inverters
proc clock_sinks_below {net} {
  set sinks {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {![[$inst getMaster] isBlock]} {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set front $next
  }
  return $sinks
}

# Move a clock gate up the tree and restore its registers' latency with buffers behind it
# Its output then arrives a stage earlier, for a macro on its branch to tap. The pairs of upstream
# net and buffer are timed on the placement, and the one that keeps the registers nearest their
# old mean arrival is kept.
proc advance_gate {gate corner} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal] && [get_property [get_pins $gate/[[$iterm getMTerm] getName]] is_clock]} {
      set input $iterm
    }
  }
  set output_net [[$output getNet] getName]
  set input_net [[$input getNet] getName]
  set input_pin $gate/[[$input getMTerm] getName]
  set sinks [clock_sinks_below [$output getNet]]
  set before [mean [lmap pin $sinks { clock_arrival $pin $corner }]]
  set best {}
  set best_error 1e9
  # Try one restoring buffer, then two in a row, since a lost leaf stage can take longer than the
  # largest buffer alone
  set chains [lmap master $::restore_buffers { list $master }]
  foreach first $::restore_buffers {
    foreach second $::restore_buffers {
      lappend chains [list $first $second]
    }
  }
  foreach step [lrange [clock_path_up [$input getNet]] 1 end] {
    lassign $step net driver inverted
    if {$inverted || [load_count $net] >= $::max_clock_fanout} {
      continue
    }
    foreach chain $chains {
      set names [restore_chain $gate $output_net $chain]
      disconnect_pin $input_net $input_pin
      connect_pin [$net getName] $input_pin
      estimate_parasitics -placement
      set after [mean [lmap pin $sinks { clock_arrival $pin $corner }]]
      disconnect_pin [$net getName] $input_pin
      connect_pin $input_net $input_pin
      remove_chain $names $output_net
      puts [format "  gate %s on %s behind %s: registers at %.3f ns" $gate [$net getName] $chain $after]
      if {abs($after - $before) < $best_error} {
        set best [list [$net getName] $chain $after]
        set best_error [expr {abs($after - $before)}]
      }
    }
  }
  estimate_parasitics -placement
  if {$best eq "" || $best_error > $::gate_restore_tolerance} {
    return [format "gate %s stays: no restoring buffers came within %.3f ns" $gate $::gate_restore_tolerance]
  }
  lassign $best net_name chain after
  set names [restore_chain $gate $output_net $chain]
  disconnect_pin $input_net $input_pin
  connect_pin $net_name $input_pin
  estimate_parasitics -placement
  return [format "gate %s moved from %s to %s behind %s (%s): its registers at %.3f ns, were %.3f ns" \
    $gate $input_net $net_name $names $chain $after $before]
}

# Put a chain of buffers behind a gate, the first beside it driving all that the gate drove
proc restore_chain {gate output_net masters} {
  set names {}
  set driver $gate
  set net $output_net
  foreach master $masters {
    set name [restore_buffer $driver $net $master]
    lappend names $name
    set driver $name
    set net ${name}_net
  }
  return $names
}

# Take a chain of restoring buffers out again, the last first
proc remove_chain {names output_net} {
  for {set index [expr {[llength $names] - 1}]} {$index >= 0} {incr index -1} {
    set net [expr {$index == 0 ? $output_net : "[lindex $names [expr {$index - 1}]]_net"}]
    remove_buffer_behind [lindex $names $index] $net
  }
}

# Put a buffer beside a gate, driving all that its output drove
proc restore_buffer {gate output_net master} {
  set block [ord::get_db_block]
  set name clock_restore_[incr ::offset_count]
  make_instance $name $master
  make_net ${name}_net
  set inst [$block findInst $name]
  set loads {}
  foreach iterm [[$block findNet $output_net] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach pin $loads {
    disconnect_pin $output_net $pin
    connect_pin ${name}_net $pin
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      connect_pin $output_net $name/[[$iterm getMTerm] getName]
    } elseif {[$iterm isOutputSignal]} {
      connect_pin ${name}_net $name/[[$iterm getMTerm] getName]
    }
  }
  set box [[$block findInst $gate] getBBox]
  $inst setLocation [$box xCenter] [$box yCenter]
  $inst setPlacementStatus PLACED
  return $name
}

# Take a restoring buffer out again
proc remove_buffer_behind {name output_net} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [[$block findNet ${name}_net] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  delete_instance $name
  delete_net ${name}_net
  foreach pin $loads {
    connect_pin $output_net $pin
  }
}

# Clock each macro ahead of its neighbouring registers
# A gate that clocks the macro alone moves up the tree itself. A gate that also clocks registers
# first moves a stage up behind a buffer that keeps its registers where they were, and the macro
# then takes its own driver.
proc advance_macro_clocks {offset corner} {
  set block [ord::get_db_block]
  foreach inst [kit_macro_instances] {
    set pins {}
    foreach pin [get_pins -quiet [$inst getName]/*] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend pins [get_full_name $pin]
      }
    }
    set around [mean [lmap pin [macro_neighbours $inst] { clock_arrival $pin $corner }]]
    set target [expr {$around - [macro_offset $inst $offset]}]
    set leaf [$block findNet [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]]
    set root [lindex [clock_path_up $leaf] end 1]
    regexp {^(.*)/[^/]+$} $root -> gate
    set moved $pins
    if {[string match *lgcp* [get_property [get_cells $gate] ref_name]]} {
      set gate_output [[[$block findInst $gate] findITerm GCLK] getNet]
      if {[llength [clock_sinks_below $gate_output]] == 0} {
        set moved [lmap pin [get_pins -of_objects [get_cells $gate] -filter "is_clock == 1 && direction == input"] {
          get_full_name $pin
        }]
      } else {
        puts [advance_gate $gate $corner]
      }
    }
    puts [format "macro %s: neighbours at %.3f ns, target %.3f ns, %s" [$inst getName] $around $target \
      [retarget_clock $moved $target $corner $pins]]
  }
}

# Clock each partition's registers in step with the level's own
# The tree builder balanced each partition's clock pin to the late insertion of its timing view,
# so that the partition's registers ran about 0.24 ns ahead of the top's at the slow corner.
# The gated drain lanes, which take the partitions' outputs, then needed delay cells on every
# bit. Each pin takes a driver that brings it nearest the mean of the level's registers less the
# partition's mean insertion, which its slow view's session wrote.
proc align_partition_clocks {corner} {
  set view [lindex $::env(BLOCK_LIBS) 0]
  set file [open [regsub {_slow\.lib$} $view "_clock_$corner.txt"]]
  set insertion [string trim [read $file]]
  close $file
  if {![string is double -strict $insertion]} {
    error "no mean clock insertion of the partition in [regsub {_slow\.lib$} $view "_clock_$corner.txt"]"
  }
  set level_mean [mean [lmap pin [level_register_clock_pins] { clock_arrival $pin $corner }]]
  set target [expr {$level_mean - $insertion}]
  # Name the partitions first, since a retarget can remove a tree buffer that a walk over every
  # instance would reach later
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::kit_macros} {
      lappend partitions [$inst getName]
    }
  }
  foreach name $partitions {
    set pin $name/clk
    # Take up to three drivers in turn, since one buffer stage moves the pin about 0.12 ns
    for {set round 0} {$round < 3} {incr round} {
      set result [retarget_clock [list $pin] $target $corner]
      puts [format "partition %s: registers of the level at %.3f ns, its insertion %.3f ns, pin target %.3f ns, %s" \
        $name $level_mean $insertion $target $result]
      if {[string match "stays*" $result]} {
        break
      }
    }
  }
}

# Clock the registers behind each lane gate at the mean of the level's registers
# The drain lanes take the partitions' outputs and drive the block's ports, whose budgets count
# from that mean. The tree builder left their gated branches 0.04 ns late in one build and 0.07 ns
# early in the next at the fast corner, and hold repair then padded every lane bit on one side or
# the other. Each gate takes up to three drivers in turn, as the partitions' pins do.
proc align_lane_gates {pattern corner} {
  set block [ord::get_db_block]
  set target [mean [lmap pin [level_register_clock_pins] { clock_arrival $pin $corner }]]
  foreach gate [get_cells -quiet $pattern] {
    set name [get_full_name $gate]
    set sinks [clock_sinks_below [[[$block findInst $name] findITerm GCLK] getNet]]
    for {set round 0} {$round < 3} {incr round} {
      set result [retarget_clock [list $name/CLK] $target $corner $sinks]
      puts [format "lane gate %s (%d registers): target %.3f ns, %s" $name [llength $sinks] $target $result]
      if {[string match "stays*" $result]} {
        break
      }
    }
  }
}

# Move the partitions' clock pins and the lane gates to other taps of the routed tree
# The tree's estimated wires put the gated drain lanes and the partitions' pins up to 0.08 ns off
# the level's mean once extracted, though they were aligned on the estimates, and a branch that
# meets the mean at the slow corner can miss it at the fast one. On the extracted tree each such
# pin may move to a nearby net of the ungated tree with room for a load, with or without a chain
# of buffers at the pin, whichever brings its registers nearest the mean at both corners. A driver
# left without loads goes. Only a gain of more than min_gain is taken.
proc align_taps {lane_pattern corners reach min_gain} {
  set block [ord::get_db_block]
  set target {}
  foreach corner $corners {
    dict set target $corner [mean [lmap pin [level_register_clock_pins] { clock_arrival $pin $corner }]]
  }
  set groups {}
  if {[llength $::env(BLOCK_LIBS)] > 0} {
    set insertion {}
    foreach corner $corners {
      set path [regsub {_slow\.lib$} [lindex $::env(BLOCK_LIBS) 0] "_clock_$corner.txt"]
      set file [open $path]
      dict set insertion $corner [string trim [read $file]]
      close $file
      if {![string is double -strict [dict get $insertion $corner]]} {
        error "no mean clock insertion of the partition in $path"
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::kit_macros} {
        set pin [$inst getName]/clk
        set effective {}
        foreach corner $corners {
          dict set effective $corner [expr {[clock_arrival $pin $corner] + [dict get $insertion $corner]}]
        }
        lappend groups [list $pin $effective]
      }
    }
  }
  if {$lane_pattern ne ""} {
    foreach gate [get_cells -quiet $lane_pattern] {
      set name [get_full_name $gate]
      set sinks [clock_sinks_below [[[$block findInst $name] findITerm GCLK] getNet]]
      set effective {}
      foreach corner $corners {
        dict set effective $corner [mean [lmap pin $sinks { clock_arrival $pin $corner }]]
      }
      lappend groups [list $name/CLK $effective]
    }
  }

  return [retap_groups [lmap group $groups { list {*}$group $target }] $reach $min_gain]
}

# Move each memory's clock driver to the tap that brings the memory nearest its offset
# The memory's clock pins share a driver that the tree stage placed on the estimates, and in the
# partition one bank's branch came out 0.08 ns short of the offset once routed.
proc align_macro_taps {offset corner reach min_gain} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [kit_macro_instances] {
    set pins [lmap pin [get_pins -quiet [$inst getName]/*] {
      expr {[get_property $pin direction] eq "input" && [get_property $pin is_clock] ? [get_full_name $pin] : [continue]}
    }]
    set net [get_nets -of_objects [get_pins [lindex $pins 0]]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_(buf|inv)} [get_property $driver_cell ref_name]]} {
      puts "memory [$inst getName]: its clock comes straight from [get_full_name $driver], which stays"
      continue
    }
    set input [get_full_name [get_pins -of_objects $driver_cell -filter "direction == input"]]
    set around [mean [lmap pin [macro_neighbours $inst] { clock_arrival $pin $corner }]]
    lappend groups [list $input [dict create $corner [mean [lmap pin $pins { clock_arrival $pin $corner }]]] \
      [dict create $corner [expr {$around - [macro_offset $inst $offset]}]]]
  }
  return [retap_groups $groups $reach $min_gain]
}

# Move each group's clock pin to the nearby tap that brings its registers nearest their target
# A group is a clock pin with the mean arrival of what it clocks and the target, by corner. The
# taps are the upright nets of the ungated tree with room for a load, taken alone or through a
# chain of buffers at the pin, and each is timed on the extracted tree.
proc retap_groups {groups reach min_gain} {
  set block [ord::get_db_block]
  # List the clock nets by root and polarity, with their driver's place
  set taps {}
  foreach net [$block getNets] {
    if {![string match clk* [$net getName]] && ![string match clock_* [$net getName]] && \
      ![string match _* [$net getName]]} {
      continue
    }
    set root [tap_root $net]
    if {$root eq ""} {
      continue
    }
    regexp {^(.*)/[^/]+$} [lindex [clock_path_up $net] 0 1] -> driver_inst
    set box [[$block findInst $driver_inst] getBBox]
    lappend taps [list [$net getName] [$box xCenter] [$box yCenter] $root]
  }

  set moved 0
  foreach group $groups {
    lassign $group pin effective target
    set corners [dict keys $effective]
    regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm
    set current [[[$block findInst $inst_name] findITerm $mterm] getNet]
    set current_name [$current getName]
    set box [[$block findInst $inst_name] getBBox]
    set before_pin {}
    foreach corner $corners {
      dict set before_pin $corner [clock_arrival $pin $corner]
    }

    # Time each nearby source net of the same root and polarity, alone or through a buffer chain
    set root [tap_root $current]
    set sources [list $current_name]
    foreach tap $taps {
      lassign $tap name x y tap_root
      set net [$block findNet $name]
      if {$net eq "NULL" || $name eq $current_name || $tap_root ne $root || \
        [load_count $net] >= $::max_clock_fanout} {
        continue
      }
      # Skip the nets below the pin's own cell, which would close a loop
      if {[lsearch -glob [lmap step [clock_path_up $net] { lindex $step 1 }] "$inst_name/*"] >= 0} {
        continue
      }
      if {abs($x - [$box xCenter]) + abs($y - [$box yCenter]) <= [dbu $reach]} {
        lappend sources $name
      }
    }
    set best {}
    set best_error [tap_error $effective {} $target]
    foreach source $sources {
      foreach chain [concat [list {}] $::tap_chains] {
        if {$source eq $current_name && [llength $chain] == 0} {
          continue
        }
        disconnect_pin $current_name $pin
        connect_pin $source $pin
        set names [expr {[llength $chain] > 0 ? [tap_chain_insert $pin $source $chain] : {}}]
        set shift {}
        foreach corner $corners {
          dict set shift $corner [expr {[clock_arrival $pin $corner] - [dict get $before_pin $corner]}]
        }
        if {[llength $names] > 0} {
          tap_chain_remove $pin $source $names
        }
        disconnect_pin $source $pin
        connect_pin $current_name $pin
        set error [tap_error $effective $shift $target]
        if {$error < $best_error - $min_gain} {
          set best [list $source $chain $shift]
          set best_error $error
        }
      }
    }
    set report [join [lmap corner $corners { format "%s %.3f ns (mean %.3f)" $corner \
      [dict get $effective $corner] [dict get $target $corner] }] ", "]
    if {$best eq ""} {
      puts "tap of $pin stays on $current_name: registers at $report"
      continue
    }

    # Take the best and remove a driver left without loads
    lassign $best source chain shift
    disconnect_pin $current_name $pin
    connect_pin $source $pin
    set names [expr {[llength $chain] > 0 ? [tap_chain_insert $pin $source $chain] : {}}]
    puts [format "tap of %s moved from %s to %s%s: registers at %s, moved by %s" $pin $current_name $source \
      [expr {[llength $names] > 0 ? " behind $names ($chain)" : ""}] $report \
      [join [lmap corner $corners { format "%+.3f ns" [dict get $shift $corner] }] " and "]]
    incr moved
    if {[load_count $current] == 0} {
      foreach other [$current getITerms] {
        set driver_inst [[$other getInst] getName]
      }
      delete_instance $driver_inst
      delete_net $current_name
      puts "  removed $driver_inst, which drove nothing else"
    }
  }
  return $moved
}

# Name a clock net's root and its polarity there: the tree, or the clock gate above it
proc tap_root {net} {
  set path [clock_path_up $net]
  if {[llength $path] == 0} {
    return ""
  }
  lassign [lindex $path end] top_net top_driver inverted
  regexp {^(.*)/[^/]+$} $top_driver -> top_inst
  set master [[[[ord::get_db_block] findInst $top_inst] getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)} $master]} {
    set source [[[[ord::get_db_block] findInst $top_inst] findITerm A] getNet]
    if {$source eq "NULL" || [llength [lmap bterm [$source getBTerms] {
      expr {[$bterm getSigType] eq "CLOCK" || [$bterm getName] eq "clk" ? 1 : [continue]}
    }]] == 0} {
      return ""
    }
    if {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
    }
    return [list tree $inverted]
  }
  if {[string match *lgcp* $master]} {
    return [list $top_inst $inverted]
  }
  return ""
}

# Measure how far a group's registers land from the mean, the worse of the corners by weight
# Hold, which the fast corner decides, binds these pins: the ports and partition paths that they
# clock keep over 2 ns of setup at the slow corner, whose error counts a third.
proc tap_error {effective shift target} {
  set worst 0.0
  dict for {corner time} $effective {
    set moved [expr {[dict exists $shift $corner] ? [dict get $shift $corner] : 0.0}]
    set weight [expr {[dict exists $::tap_weights $corner] ? [dict get $::tap_weights $corner] : 1.0}]
    set worst [expr {max($worst, $weight * abs($time + $moved - [dict get $target $corner]))}]
  }
  return $worst
}

# Put a chain of buffers between a clock pin and its net, the buffers at the pin
set tap_count 0
proc tap_chain_insert {pin net_name masters} {
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm
  set box [[[$block findInst $inst_name] findITerm $mterm] getBBox]
  disconnect_pin $net_name $pin
  set names {}
  set input $net_name
  foreach master $masters {
    set name clock_tap_[incr ::tap_count]
    make_instance $name $master
    make_net ${name}_net
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        connect_pin $input $name/[[$iterm getMTerm] getName]
      } elseif {[$iterm isOutputSignal]} {
        connect_pin ${name}_net $name/[[$iterm getMTerm] getName]
      }
    }
    $inst setLocation [$box xCenter] [$box yCenter]
    $inst setPlacementStatus PLACED
    lappend names $name
    set input ${name}_net
  }
  connect_pin $input $pin
  return $names
}

# Take a chain of buffers out from between a clock pin and its net again
proc tap_chain_remove {pin net_name names} {
  disconnect_pin [lindex $names end]_net $pin
  foreach name $names {
    delete_instance $name
    delete_net ${name}_net
  }
  connect_pin $net_name $pin
}

# List the clock pins of the level's own registers, macros and clock gates aside
proc level_register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [all_registers -cells -edge_triggered -rise_clock clk] \
    -filter "is_register_clock == 1"] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Clock the named registers apart from the mean of all registers, earlier by a positive offset and
# later by a negative one, in groups by leaf net
proc offset_register_clocks {pattern offset corner} {
  set all {}
  foreach pin [get_pins -quiet -of_objects [all_registers -cells] -filter "is_register_clock == 1"] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    lappend all [clock_arrival [get_full_name $pin] $corner]
  }
  set target [expr {[mean $all] - $offset}]
  set groups {}
  foreach cell [get_cells -quiet $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
  }
  dict for {net pins} $groups {
    puts [format "registers on %s (%d): mean of registers %.3f ns, target %.3f ns, %s" $net [llength $pins] \
      [mean $all] $target [retarget_clock $pins $target $corner]]
  }
}

# Give a tree to every clock net that a gate or port drives straight into registers
proc buffer_bare_clock_nets {buffer} {
  set done {}
  foreach pin [get_pins -quiet -of_objects [all_registers -cells] -filter "is_register_clock == 1"] {
    set net [get_nets -quiet -of_objects $pin]
    # Skip clock pins that no clock reaches, such as those of spare flip-flops, which are tied.
    if {$net eq "" || [llength [get_property $pin clocks]] == 0 || [dict exists $done [get_full_name $net]]} {
      continue
    }
    dict set done [get_full_name $net] 1
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    set path [clock_path_up $db_net]
    if {[llength $path] > 1} {
      continue
    }
    set name [get_full_name $net]
    insert_buffer -buffer_cell $buffer -net $name -buffer_name clock_mend -net_name clock_mend_net
    puts "clock net $name had no buffer: mended"
  }
}

# Find the side of a placed macro that holds most of its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set counts {left 0 right 0 bottom 0 top 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [list left [expr {[$pin xMin] - [$box xMin]}] right [expr {[$box xMax] - [$pin xMax]}] \
      bottom [expr {[$pin yMin] - [$box yMin]}] top [expr {[$box yMax] - [$pin yMax]}]]
    dict incr counts [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

# Gap between two rectangles {x0 y0 x1 y1}, corner to corner where they overlap in neither axis
proc rect_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

# Shapes of one escape, by layer, in database units
# The via's shapes come as {layer x0 y0 x1 y1} about its centre.
proc escape_shapes {pin column track reach half_width via_shapes} {
  lassign $pin iterm net x y
  set low [expr {min($y, $track)}]
  set high [expr {max($y, $track)}]
  set shapes [dict create \
    Metal2 [list [list [expr {min($x, $column) - $half_width}] [expr {$y - $half_width}] \
                   [expr {max($x, $column) + $half_width}] [expr {$y + $half_width}]] \
                 [list [expr {$column - $half_width}] [expr {$low - $half_width}] \
                   [expr {$column + $half_width}] [expr {$high + $half_width}]]] \
    Metal3 [list [list [expr {min($column, $reach) - $half_width}] [expr {$track - $half_width}] \
                   [expr {max($column, $reach) + $half_width}] [expr {$track + $half_width}]]]]
  foreach shape $via_shapes {
    lassign $shape layer x0 y0 x1 y1
    dict lappend shapes $layer [list [expr {$column + $x0}] [expr {$track + $y0}] [expr {$column + $x1}] [expr {$track + $y1}]]
  }
  return $shapes
}

# Tell whether shapes keep their spacing from those of other nets
proc escape_clear {net y shapes taken spacing} {
  foreach {other other_y other_shapes} $taken {
    if {$other eq $net || abs($other_y - $y) > 3000} {
      continue
    }
    dict for {layer rects} $shapes {
      if {![dict exists $other_shapes $layer]} {
        continue
      }
      foreach a $rects {
        foreach b [dict get $other_shapes $layer] {
          if {[rect_gap $a $b] < [dict get $spacing $layer]} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# Route each signal pin on the side edge of a turned memory out to a Metal3 track
# The memories obstruct Metal1 and Metal3 over their pins, so each pin is left on Metal2 across
# the upright Metal2 tracks. Pins stand 0.51 um apart and Metal3 tracks 0.42 um, so most pins
# are off track, and jogs to a track beside the edge broke Metal2 spacing where neighbours jog
# towards each other. Each pin goes out to the first column of Metal2 tracks where its jog and
# via keep clear of all other escapes, taking the pin's own stub as running on past the columns
# until its pin is placed. Three columns suffice for pins at 0.51 um. The plan depends only on
# the pins and tracks, so an ECO can draw it again for the nets whose wires it destroyed.
proc escape_macro_pins {first_gap columns spacing {unrouted_only 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set via [$tech findVia Via2_XX]
  set m2 [$tech findLayer Metal2]
  set m3 [$tech findLayer Metal3]
  lassign [[$block findTrackGrid $m3] getGridPatternY 0] track_origin track_count track_step
  lassign [[$block findTrackGrid $m2] getGridPatternX 0] column_origin column_count column_step
  set half_width [expr {[$m2 getWidth] / 2}]
  if {[$m3 getWidth] != [$m2 getWidth]} {
    error "escapes assume Metal2 and Metal3 of one width"
  }
  set via_shapes {}
  foreach box [$via getBoxes] {
    lappend via_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rules [dict create]
  dict for {layer value} $spacing {
    dict set rules $layer [expr {$value * $units}]
  }
  set left_over 0
  foreach inst [kit_macro_instances] {
    set side [pin_side $inst]
    if {$side ni {left right}} {
      continue
    }
    set box [$inst getBBox]
    set sign [expr {$side eq "right" ? 1 : -1}]
    set edge [expr {$side eq "right" ? [$box xMax] : [$box xMin]}]
    set start [expr {$edge + $sign * $first_gap * $units}]
    set first [expr {$side eq "right" ? ceil(($start - $column_origin) / double($column_step)) : floor(($start - $column_origin) / double($column_step))}]
    set first_column [expr {$column_origin + int($first) * $column_step}]
    set reach [expr {$first_column + $sign * $columns * $column_step}]

    # Collect the pins on the edge
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$iterm getBBox]
      if {abs(($side eq "right" ? [$pin xMax] : [$pin xMin]) - $edge) > 0} {
        continue
      }
      lappend pins [list $iterm [$net getName] [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    }
    set pins [lsort -integer -index 3 $pins]

    # Take each pin's stub as running on past the columns until the pin is placed
    set taken {}
    set waiting [dict create]
    foreach pin $pins {
      lassign $pin iterm net x y
      dict set waiting [$iterm getMTerm] [list $net $y [dict create Metal2 [list [list [expr {min($x, $reach) - $half_width}] [expr {$y - $half_width}] [expr {max($x, $reach) + $half_width}] [expr {$y + $half_width}]]]]]
    }
    set routes {}
    for {set column 0} {$column < $columns} {incr column} {
      set x_column [expr {$first_column + $sign * $column * $column_step}]
      foreach pin $pins {
        lassign $pin iterm net x y
        set key [$iterm getMTerm]
        if {![dict exists $waiting $key]} {
          continue
        }
        set nearest [expr {round(($y - $track_origin) / double($track_step))}]
        set tracks {}
        foreach step {0 -1 1 -2 2} {
          lappend tracks [expr {$track_origin + ($nearest + $step) * $track_step}]
        }
        set tracks [lsort -command [list apply {{y a b} {expr {abs($a - $y) - abs($b - $y)}}} $y] $tracks]
        set others $taken
        dict for {other_key entry} $waiting {
          if {$other_key ne $key} {
            lappend others {*}$entry
          }
        }
        foreach track $tracks {
          set shapes [escape_shapes $pin $x_column $track $reach $half_width $via_shapes]
          if {[escape_clear $net $y $shapes $others $rules]} {
            lappend taken $net $y $shapes
            lappend routes [list $iterm $net $x $y $x_column $track]
            dict unset waiting $key
            break
          }
        }
      }
    }
    incr left_over [dict size $waiting]

    # Draw the escapes, one wire a net
    set by_net [dict create]
    foreach route $routes {
      dict lappend by_net [lindex $route 1] $route
    }
    set drawn 0
    dict for {name net_routes} $by_net {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL" && $unrouted_only} {
        continue
      }
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      foreach route $net_routes {
        lassign $route iterm net_name x y x_column track
        $encoder newPath $m2 ROUTED
        $encoder addPoint $x $y
        $encoder addITerm $iterm
        $encoder addPoint $x_column $y
        if {$track != $y} {
          $encoder addPoint $x_column $track
        }
        $encoder addTechVia $via
        $encoder addPoint $reach $track
        incr drawn
      }
      $encoder end
    }
    puts [format "%s (%s): %d pins escaped to Metal3 in %d columns from x %.2f, %d drawn, %d left to the router" \
      [$inst getName] $side [llength $routes] $columns [expr {$first_column / double($units)}] $drawn [dict size $waiting]]
  }
  return $left_over
}

# Lay a thin Metal1 obstruction along each edge of the memories
# The memories' LEF obstructs Metal1 over the whole macro, and the router keeps only the minimum
# spacing from an obstruction, while the memory's own Metal1 at its edge is wide: M1.e wants
# 0.22 um beside it. The strip adds its width to the router's 0.18 um.
proc keep_metal1_off_macros {width} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer Metal1]
  set strip [expr {round($width * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [kit_macro_instances] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    odb::dbObstruction_create $block $layer [expr {$x0 - $strip}] [expr {$y0 - $strip}] $x0 [expr {$y1 + $strip}]
    odb::dbObstruction_create $block $layer $x1 [expr {$y0 - $strip}] [expr {$x1 + $strip}] [expr {$y1 + $strip}]
    odb::dbObstruction_create $block $layer $x0 [expr {$y0 - $strip}] $x1 $y0
    odb::dbObstruction_create $block $layer $x0 $y1 $x1 [expr {$y1 + $strip}]
    incr count
  }
  puts "Metal1 kept $width um further off $count memories"
}

# Put an antenna diode beside each input pin of the partitions and beside each gate that they drive
proc protect_block_pins {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set diode_pin [lindex [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { set mterm } else { continue }
  }] 0]
  set places {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::kit_macros} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend places $net [$iterm getBBox]
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend places $net [[$load getInst] getBBox]
        }
      }
    }
  }
  set count 0
  foreach {net box} $places {
    set diode [odb::dbInst_create $block $master block_diode_[incr count]]
    [$diode findITerm [$diode_pin getName]] connect $net
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
  }
  puts "antenna diodes at partition pins and the gates they drive: $count"
}

# Route in detail, then repair antennas and route again for a few rounds
# Long wires that detailed routing lays differently from the global routes can break antenna
# rules again. The last spacing markers sat at the turned memories' pin edges, where the router
# went round in the same moves: each round draws its choices with a seed of its own.
proc route_rounds {stage} {
  detailed_route -output_drc $::out/${stage}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $::out/${stage}_antenna.rpt]
  puts "round 0: $violations router violations, $antennas antenna violations"
  for {set round 1} {$round <= $::route_rounds && ($violations > 0 || $antennas > 0)} {incr round} {
    if {$antennas > 0} {
      repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
      detailed_placement
      check_placement -verbose
      global_connect
    }
    detailed_route -output_drc $::out/${stage}_drc.rpt -verbose 1 -or_seed $round
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $::out/${stage}_antenna.rpt]
    puts "round $round (seed $round): $violations router violations, $antennas antenna violations"
  }
  return [list $violations $antennas]
}

# Read the nets named in a router violation report
proc marker_nets {file} {
  set nets {}
  if {![file exists $file]} {
    return $nets
  }
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
  close $stream
  return [dict keys $nets]
}

# Read the nets named in an antenna report
proc antenna_nets {file} {
  set nets {}
  if {![file exists $file]} {
    return $nets
  }
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $stream
  return $nets
}

# Give each macro input on a marked net a buffer of its own beside the pin, where the net's
# driver stands further off than a reach
# Long nets that pass along the turned memories' pin edge leave their neighbours no room.
proc buffer_far_macro_pins {nets reach cell} {
  set block [ord::get_db_block]
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getBBox]
      } elseif {[[[$iterm getInst] getMaster] getName] in $::kit_macros} {
        lappend pins $iterm
      }
    }
    foreach iterm $pins {
      set box [$iterm getBBox]
      if {$driver ne "" && [microns [expr {abs([$driver xCenter] - [$box xCenter]) + \
        abs([$driver yCenter] - [$box yCenter])}]] <= $reach} {
        continue
      }
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name pin_buffer -net_name pin_buffer_net \
        -location [list [microns [$box xCenter]] [microns [$box yCenter]]]
      puts "buffered $pin on $name"
      incr count
    }
  }
  return $count
}

# Read the clocks' setup or hold uncertainty from the constraints as read
proc clock_uncertainty {side} {
  write_sdc $::out/.constraints.sdc
  set file [open $::out/.constraints.sdc]
  set text [read $file]
  close $file
  file delete $::out/.constraints.sdc
  if {![regexp "set_clock_uncertainty -$side (\\S+)" $text -> base] || ![string is double -strict $base]} {
    error "no $side uncertainty in the constraints"
  }
  return $base
}

proc hold_uncertainty {} {
  return [clock_uncertainty hold]
}

# Repair setup with the specification's margin on the paths into and out of the macros
# The margin goes into the setup uncertainty of the macros' clock pins, and of the registers that
# take their read data, for the repair alone. Input paths met the flow's margin and missed the
# memory margin where a macro's early branch met a late gated branch of the logic. A read data
# register placed 600 um from its memory pin behind a small buffer kept only the flow's margin.
# Scale the wire capacitance that repair estimates
# Estimated wires have no neighbours. Where coupling_share is set, setup repair counts that share
# of the capacitance twice and hold repair none of it, as the crosstalk bound does. Only the ECO
# stage sets it: counted from the tree stage on, it cost the derivative its setup with coupling
# counted once (-0.12 ns).
set coupling_share 0.0

proc scale_estimates {factor} {
  set file [open $::platform/setRC.tcl]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^(set_layer_rc -layer \S+|set_wire_rc -\S+) -resistance (\S+) -capacitance (\S+)} $line -> command ohms farads]} {
      {*}$command -resistance $ohms -capacitance [expr {$farads * $factor}]
    }
  }
}

proc repair_setup {margin macro_margin args} {
  mend_read_inverters
  set base [clock_uncertainty setup]
  set macro_pins {}
  foreach inst [kit_macro_instances] {
    lappend macro_pins {*}[macro_clock_pins $inst]
    lappend macro_pins {*}[macro_read_clock_pins $inst]
  }
  set macro_pins [lsort -unique $macro_pins]
  if {$macro_margin > $margin} {
    set_clock_uncertainty -setup [expr {$base + $macro_margin - $margin}] $macro_pins
  }
  puts [format "setup repair to %.3f ns, %.3f ns into and out of the macros" $margin \
    [expr {max($margin, $macro_margin)}]]
  scale_estimates [expr {1.0 + $::coupling_share}]
  repair_timing -setup -setup_margin $margin {*}$args
  scale_estimates 1.0
  set_clock_uncertainty -setup $base $macro_pins
  mend_read_inverters
}

# Turn each pair of inverters on a memory's read data into one buffer
# Repair buffers long read nets with inverter pairs as well, which would put logic between a
# memory and its first register. The buffer takes the second inverter's drive and place.
proc mend_read_inverters {} {
  set block [ord::get_db_block]
  set mended 0
  foreach inst [kit_macro_instances] {
    set front {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
    while {[llength $front] > 0} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          set sink [$iterm getInst]
          if {![$iterm isInputSignal]} {
            continue
          }
          set master [[$sink getMaster] getName]
          if {[regexp {^sg13g2_inv_(\d+)$} $master]} {
            set pair [inverter_pair $sink]
            if {$pair ne ""} {
              lappend next [pair_to_buffer $sink $pair]
              incr mended
            }
          } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend next [output_net $sink]
          }
        }
      }
      set front [lsearch -all -inline -not $next NULL]
    }
  }
  puts "read data: $mended inverter pairs turned into buffers"
}

# Return the inverter that an inverter alone drives, if any
proc inverter_pair {first} {
  set net [output_net $first]
  if {$net eq "NULL"} {
    return ""
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} {
    return ""
  }
  set second [[lindex $loads 0] getInst]
  if {![regexp {^sg13g2_inv_\d+$} [[$second getMaster] getName]]} {
    return ""
  }
  return $second
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Put a buffer of the second inverter's drive in place of both, and return its output net
proc pair_to_buffer {first second} {
  set block [ord::get_db_block]
  regexp {^sg13g2_inv_(\d+)$} [[$second getMaster] getName] -> drive
  set master sg13g2_buf_$drive
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    set master sg13g2_buf_16
  }
  set in_net [[input_net $first] getName]
  set mid_net [[output_net $first] getName]
  set out_net [[output_net $second] getName]
  set location [$second getLocation]
  set name read_buffer_[incr ::read_buffer_count]
  delete_instance [$first getName]
  delete_instance [$second getName]
  delete_net $mid_net
  make_instance $name $master
  set buffer [$block findInst $name]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      connect_pin $in_net $name/[[$iterm getMTerm] getName]
    } elseif {[$iterm isOutputSignal]} {
      connect_pin $out_net $name/[[$iterm getMTerm] getName]
    }
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return [$block findNet $out_net]
}

# Find the clock pins of the registers that a macro's outputs reach through buffers and inverters
proc macro_read_clock_pins {inst} {
  set ends {}
  set front {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$sink getMaster] getName]]} {
          foreach output [$sink getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {![[$sink getMaster] isBlock]} {
          lappend ends [$sink getName]
        }
      }
    }
    set front $next
  }
  set pins {}
  foreach name [lsort -unique $ends] {
    foreach pin [get_pins -quiet $name/*] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}

# Repair hold with a margin everywhere and a wider one into the macros
# The margins go into the hold uncertainty of the clocks and of the macros' clock pins for the
# repair alone, and the repair itself aims just under zero: with a margin of its own it also pads
# ends that already meet it, which took ten times the cells at the top.
proc repair_hold {margin macro_margin} {
  set base [hold_uncertainty]
  set_clock_uncertainty -hold [expr {$base + $margin}] [all_clocks]
  set macro_pins {}
  foreach inst [kit_macro_instances] {
    lappend macro_pins {*}[macro_clock_pins $inst]
  }
  set_clock_uncertainty -hold [expr {$base + $margin + $macro_margin}] $macro_pins
  set ports [port_hold_margin [expr {-$::port_hold_margin}]]
  puts [format "hold repair to %.3f ns, %.3f ns from %d input ports, %.3f ns into the macros" $margin \
    [expr {$margin + $::port_hold_margin}] [llength $ports] [expr {$margin + $macro_margin}]]
  scale_estimates [expr {1.0 - $::coupling_share}]
  repair_timing -hold -hold_margin $::hold_aim
  scale_estimates 1.0
  port_hold_margin 0.0
  set_clock_uncertainty -hold $base [all_clocks]
  set_clock_uncertainty -hold $base $macro_pins
}

# Set the minimum input delay of every input port but the clock, from the hold reference
# Hold repair takes a negative minimum for a margin on the ports, and 0.0 is set again after.
proc port_hold_margin {delay} {
  if {[info commands at_mean_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set references [port_references]
  if {[dict size $references] > 0} {
    set reference [list -clock clk -reference_pin [get_pins [dict get $references min]]]
  } else {
    set reference [at_mean_arrival clk]
  }
  set ports [all_inputs -no_clocks]
  set_input_delay -min $delay {*}$reference $ports
  return $ports
}

# Write the cells that a step added, by master
proc count_new_cells {before name} {
  set masters {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict incr masters [[$inst getMaster] getName]
      incr count
    }
  }
  set file [open $::out/$name.rpt w]
  puts $file "cells $count"
  dict for {master number} $masters {
    puts $file "$master $number"
  }
  close $file
  puts "$name: $count cells ($masters)"
}

# List the pins of every signal net
proc net_pins {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Write each macro's clock offset at both corners
proc report_offsets {stage} {
  set file [open $::out/${stage}_offsets.rpt w]
  puts $file [format "%-32s %-6s %10s %10s %10s %10s %6s" macro corner offset_ns aim_ns macro_ns around_ns count]
  foreach corner $::corners {
    dict for {name figures} [macro_offsets $corner] {
      lassign $figures offset own around count
      set aim [expr {$corner eq "slow" ? [format %10.3f [macro_offset [[ord::get_db_block] findInst $name] $::macro_clock_offset]] : [format %10s -]}]
      puts $file [format "%-32s %-6s %10.3f %s %10.3f %10.3f %6d" $name $corner $offset $aim $own $around $count]
    }
  }
  close $file
  set file [open $::out/${stage}_offsets.rpt]
  puts [read $file]
  close $file
}

# Count the setup ends at the slow corner short of a margin, the lockup latches aside
# The latches borrow and always read 0.0 ns.
proc setup_short_of {margin} {
  tee -variable text -quiet [list report_checks -path_delay max -scenes slow -group_path_count 100 \
    -slack_max $margin -format end]
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack]} {
      regexp {^(.*)/[^/]+$} $endpoint -> cell
      if {![string match $::lockup_pattern $cell]} {
        puts [format "setup short of %.3f ns: %s at %.4f ns" $margin $endpoint $slack]
        incr count
      }
    }
  }
  return $count
}

# Print and keep the slack of each corner
proc timing_summary {stage} {
  set file [open $::out/${stage}_timing.rpt w]
  puts $file "# $::level at $stage, mode $::env(SIGNOFF_MODE)"
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach {side label} {max setup min hold} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
      puts $file [format "%-28s %.4f" ${label}_worst_slack_${corner}_ns $worst]
      puts $file [format "%-28s %.3f" ${label}_tns_${corner}_ns $total]
    }
  }
  puts $file [format "%-28s %d" run_time_s [expr {[clock seconds] - $::start_time}]]
  puts $file [format "%-28s %d" max_slew_violations [sta::max_slew_violation_count]]
  puts $file [format "%-28s %d" max_capacitance_violations [sta::max_capacitance_violation_count]]
  puts $file [format "%-28s %d" max_fanout_violations [sta::max_fanout_violation_count]]
  set counts [cell_counts]
  dict for {kind count} $counts {
    puts $file [format "%-28s %s" $kind $count]
  }
  close $file
  set file [open $::out/${stage}_timing.rpt]
  puts [read $file]
  close $file
}

# Count cells and area without fill, and the hold and clock cells
proc cell_counts {} {
  set counts {cells 0 cell_area_um2 0.0 hold_cells 0 clock_cells 0 antenna_cells 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      continue
    }
    dict incr counts cells
    dict set counts cell_area_um2 [format %.0f [expr {[dict get $counts cell_area_um2] + \
      [microns [$master getWidth]] * [microns [$master getHeight]]}]]
    if {[string match sg13g2_antennanp $name]} {
      dict incr counts antenna_cells
    }
    if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* $name]} {
      dict incr counts hold_cells
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] || \
      [string match clock_* [$inst getName]]} {
      dict incr counts clock_cells
    }
  }
  return $counts
}

# Show the worst paths of each corner
proc worst_paths {count} {
  foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count $count -format end
    report_checks -path_delay min -scenes $corner -group_path_count $count -format end
  }
  report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout cap slew} -digits 3
  report_checks -path_delay min -scenes fast -group_path_count 1 -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
