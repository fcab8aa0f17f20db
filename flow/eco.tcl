# ECO on the routed design

source flow/backend_common.tcl

# Repair on the extracted wires with the coupling bound of the crosstalk check
# Sign-off counts each coupling capacitance once, as if to ground. Long weak nets beside switching
# neighbours then pass sign-off and fail with crosstalk, so the repair counts coupling twice on
# the late side and not at all on the early side.
load_corners 8_route 1 coupled
set block [ord::get_db_block]

# Lengthen the partitions' late arcs by their own coupling
# A partition's timing view comes from its wires with coupling counted once, so paths across its
# edge miss the coupling inside it. Read flat with the bound, a partition's output stage on the
# release 1.7 layout lost 0.29 ns of a 2.5 ns clock-to-output arc, so the repair takes the views'
# late delays and checks block_late_derate times longer.
proc derate_blocks {} {
  if {![info exists ::block_late_derate]} {
    return
  }
  foreach view $::env(BLOCK_LIBS) {
    set master [regsub {_(slow|typ|fast)\.lib$} [file tail $view] ""]
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    set_timing_derate -late -cell_delay $::block_late_derate $cells
    set_timing_derate -late -cell_check $::block_late_derate $cells
    puts "ECO: late arcs of [llength $cells] $master instances times $::block_late_derate"
  }
}
derate_blocks
timing_summary 9_eco_before

# Count the coupling share of the wires that repair changes: a third of the extracted capacitance
set coupling_share 0.33

# Read the router's and antenna markers of the route
set marked [marker_nets $out/8_route_drc.rpt]
set antennas [antenna_nets $out/8_route_antenna.rpt]
puts "ECO: [llength $marked] nets at router markers, [llength $antennas] antenna nets"

# Count the misses that the repair mends
proc eco_misses {} {
  set misses 0
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0.0} {
      incr misses
    }
    if {[sta::worst_slack_scene $scene min] < $::eco_hold_margin * 1e-9} {
      incr misses
    }
  }
  incr misses [setup_short_of $::eco_setup_margin]
  incr misses [sta::max_slew_violation_count]
  incr misses [sta::max_capacitance_violation_count]
  incr misses [sta::max_fanout_violation_count]
  return $misses
}

# Repair and route again in rounds
# Repair estimates the wires that it changes without their neighbours, so each round extracts the
# new routes with the coupling bound, and the next one mends what that shows.
set eco_rounds 6
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # Note each instance's master and place and each net's pins
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before [net_pins]

  # Mend the misses with the routes held open for edits
  # Slew and load are repaired first, with the margins of the tree's stage on the extracted wires,
  # since the sharper edges that it gives macro inputs can take back some of their hold.
  global_route -start_incremental
  if {$round == 1} {
    # Move clock taps on the extracted tree: partitions and drain lanes to the level's mean,
    # memories to their offset
    if {$lane_gates ne "" || [llength $::env(BLOCK_LIBS)] > 0} {
      puts "ECO: [align_taps $lane_gates {slow fast} $tap_reach $tap_min_gain] clock taps moved"
    }
    puts "ECO: [align_macro_taps $macro_clock_offset slow $tap_reach $tap_min_gain] memory clock taps moved"
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set misses [eco_misses]
  puts "ECO round $round: $misses timing misses"
  if {$misses > 0} {
    repair_setup $eco_setup_margin $macro_setup_margin -skip_pin_swap
    repair_hold $eco_hold_margin $macro_hold_margin
  }
  if {$round == 1} {
    set buffered [buffer_far_macro_pins $marked $pin_driver_reach $pin_buffer]
    puts "ECO: $buffered macro pins buffered"
  } else {
    set marked {}
    set antennas {}
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr changed
    }
  }

  if {$changed == 0 && [llength $marked] == 0 && [llength $antennas] == 0} {
    global_route -end_incremental
    puts "ECO round $round: nothing to mend"
    break
  }
  detailed_placement
  check_placement -verbose

  # Destroy the wires of every net whose pins changed, moved or were resized, and of the nets at
  # the markers
  set touched {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    if {![dict exists $before $name]} {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [concat $marked $antennas] {
    dict set touched $name 1
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO round $round: $added cells added, [dict size $touched] nets touched, $destroyed wires destroyed"
  if {$pin_escape_columns > 0} {
    escape_macro_pins $pin_escape_gap $pin_escape_columns $pin_escape_spacing 1
  }
  global_route -end_incremental -guide_file $out/9_eco.guide

  lassign [route_rounds 9_eco] violations antenna_count
  puts "ECO round $round: $violations router violations, $antenna_count antenna violations"
  global_connect
  check_supply_pins

  # Extract the new routes with the coupling bound for the next round
  extract_corners coupled
  read_constraints
  derate_blocks
}

save_stage 9_eco

# Report the figures on extracted wires, without the partitions' margin
extract_corners
unset_timing_derate
read_constraints
report_offsets 9_eco
timing_summary 9_eco
worst_paths 10

# Report the figures with the coupling bound
extract_corners coupled
read_constraints
timing_summary 9_eco_coupled
