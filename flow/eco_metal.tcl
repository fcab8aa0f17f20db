# Metal-only ECO on spare cells

source flow/backend_common.tcl
set eco_name $::env(ECO_NAME)
set patch_file $::env(ECO_PATCH)
load_corners final 1 extracted
set block [ord::get_db_block]
timing_summary ${eco_name}_before

# Read the patch
# Each line is a gate, a reconnect or a disconnect; see the specification for the format.
if {![file exists $patch_file]} {
  error "ECO: patch $patch_file not found"
}
set gates {}
set moves {}
set file [open $patch_file]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    gate {
      if {[llength $words] < 4} {
        error "ECO: $patch_file:$number: a gate needs a name, a function and pins"
      }
      set pins {}
      foreach word [lrange $words 3 end] {
        if {![regexp {^([A-Za-z_0-9]+)=(.+)$} $word -> pin ref]} {
          error "ECO: $patch_file:$number: '$word' is no PIN=REF"
        }
        dict set pins $pin $ref
      }
      lappend gates [list [lindex $words 1] [lindex $words 2] $pins]
    }
    reconnect {
      if {[llength $words] != 3} {
        error "ECO: $patch_file:$number: reconnect takes INST/PIN and a reference"
      }
      lappend moves [list reconnect [lindex $words 1] [lindex $words 2]]
    }
    disconnect {
      if {[llength $words] != 2} {
        error "ECO: $patch_file:$number: disconnect takes INST/PIN"
      }
      lappend moves [list disconnect [lindex $words 1] ""]
    }
    default {
      error "ECO: $patch_file:$number: unknown statement '[lindex $words 0]'"
    }
  }
}
close $file
puts "ECO: patch $patch_file: [llength $gates] gates, [llength $moves] pin changes"

# Find an instance pin named INST/PIN
proc eco_iterm {text} {
  if {![regexp {^(.+)/([^/]+)$} $text -> inst_name pin]} {
    error "ECO: '$text' is no INST/PIN"
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Place a reference: the centre of a pin's instance or of a net's pins, or nothing
proc eco_place {ref} {
  set block [ord::get_db_block]
  if {[regexp {^pin:(.+)$} $ref -> text]} {
    return [eco_centre [[eco_iterm $text] getInst]]
  }
  if {[regexp {^clock:(.+)$} $ref -> inst_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "ECO: no register $inst_name for $ref"
    }
    return [eco_centre $inst]
  }
  if {[regexp {^net:(.+)$} $ref -> net_name]} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "ECO: no net $net_name"
    }
    set places [lmap iterm [$net getITerms] { eco_centre [$iterm getInst] }]
    if {[llength $places] == 0} {
      return {}
    }
    return [list [expr {round([mean [lmap place $places { lindex $place 0 }]])}] \
      [expr {round([mean [lmap place $places { lindex $place 1 }]])}]]
  }
  return {}
}

proc mean_place {places} {
  return [list [mean [lmap place $places { lindex $place 0 }]] [mean [lmap place $places { lindex $place 1 }]]]
}

# List the free spares of a function: outputs open, every input on a spare tie
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(\w+)_\d+$} [$inst getName] -> kind] || $kind eq "tie"} {
    continue
  }
  set usable 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set usable 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]])} {
      set usable 0
    }
  }
  if {$usable} {
    dict lappend free $kind $inst
  }
}
puts "ECO: free spares: [join [lmap {kind insts} $free { format "%s %d" $kind [llength $insts] }] {, }]"

# Map each gate onto the nearest free spare of its function, nearest to the pins that it connects
# Gates that connect only new nets wait until a gate on those nets is mapped.
set mapped {}
set new_places {}
set waiting $gates
while {[llength $waiting] > 0} {
  set left {}
  foreach gate $waiting {
    lassign $gate gate_name kind pins
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
      set offered [lsort [dict keys $free]]
      error "ECO: gate $gate_name needs a $kind, which no free spare offers (free spares: $offered)"
    }
    set places {}
    dict for {pin ref} $pins {
      set place [eco_place $ref]
      if {$place eq "" && [regexp {^new:(.+)$} $ref -> net_name] && [dict exists $new_places $net_name]} {
        set place [mean_place [dict get $new_places $net_name]]
      }
      if {$place ne ""} {
        lappend places $place
      }
    }
    if {[llength $places] == 0} {
      lappend left $gate
      continue
    }
    set x [mean [lmap place $places { lindex $place 0 }]]
    set y [mean [lmap place $places { lindex $place 1 }]]
    set best ""
    set best_distance 1e18
    foreach inst [dict get $free $kind] {
      lassign [eco_centre $inst] sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    set others [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    dict set free $kind $others
    lappend mapped [list $gate_name $kind $pins $best $best_distance]
    dict for {pin ref} $pins {
      if {[regexp {^new:(.+)$} $ref -> net_name]} {
        dict lappend new_places $net_name [eco_centre $best]
      }
    }
  }
  if {[llength $left] == [llength $waiting]} {
    error "ECO: gates [lmap gate $left { lindex $gate 0 }] connect no existing pin or net"
  }
  set waiting $left
}

# Find the clock-tree leaf nearest a place with room for one more sink, under a root if given
# A leaf drives flip-flop clock pins. Its root is the gate or first buffer at the top of its path.
proc eco_clock_leaf {x y root} {
  set block [ord::get_db_block]
  set best ""
  set best_distance 1e18
  foreach net [$block getNets] {
    # The spares' tie nets reach spare flip-flops' clock pins and are no leaves
    if {[string match spare_*_tie_*_net [$net getName]]} {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && \
        [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops == 0 || [load_count $net] >= $::max_clock_fanout} {
      continue
    }
    set path [clock_path_up $net]
    if {[llength $path] == 0} {
      continue
    }
    set top [lindex $path end 1]
    if {$root ne "" && $top ne $root} {
      continue
    }
    if {$root eq "" && [string match *lgcp* [[[$block findInst [file dirname $top]] getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [eco_centre [$iterm getInst]] dx dy
        set distance [expr {hypot($dx - $x, $dy - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no clock leaf with room near [microns $x] [microns $y] um[expr {$root ne "" ? " under $root" : ""}]"
  }
  return $best
}

# Record every cell's master and place, which the ECO must leave as they are
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Take a pin off a net, or put it on one, past dont_touch on either
# Spare ties and port buffers are held by dont_touch; the hold is restored after the edit.
proc eco_pin {action net pin} {
  set inst [[eco_iterm $pin] getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  ${action}_pin [$net getName] $pin
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
}

# Record the nets before the edit
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] 1
}

# Wire the spares with the routes held open for edits
# A used spare gate is held by dont_touch again once it is wired, as the flow holds spares.
global_route -start_incremental
set touched {}
foreach entry $mapped {
  lassign $entry gate_name kind pins spare distance
  set spare_name [$spare getName]
  set held [$spare isDoNotTouch]
  $spare setDoNotTouch 0
  lassign [eco_centre $spare] sx sy
  foreach pin [dict keys $pins] {
    if {[$spare findITerm $pin] eq "NULL"} {
      error "ECO: gate $gate_name: a $kind has no pin $pin"
    }
  }
  foreach iterm [$spare getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pins $pin]} {
      if {[$iterm isInputSignal]} {
        error "ECO: gate $gate_name leaves input $pin of its $kind unnamed (give it tie to keep the tie)"
      }
      continue
    }
    set ref [dict get $pins $pin]
    if {$ref eq "tie"} {
      continue
    }
    if {[regexp {^net:(.+)$} $ref -> net_name]} {
      set net [$block findNet $net_name]
    } elseif {[regexp {^pin:(.+)$} $ref -> text]} {
      set net [[eco_iterm $text] getNet]
      if {$net eq "NULL"} {
        error "ECO: gate $gate_name: $text is on no net"
      }
    } elseif {[regexp {^new:(.+)$} $ref -> net_name]} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        make_net $net_name
        set net [$block findNet $net_name]
      }
    } elseif {$ref eq "clock" || [regexp {^clock:(.+)$} $ref -> register]} {
      set root ""
      if {$ref ne "clock"} {
        set clock_net [[[$block findInst $register] findITerm CLK] getNet]
        set root [lindex [clock_path_up $clock_net] end 1]
      }
      set net [eco_clock_leaf $sx $sy $root]
    } else {
      error "ECO: gate $gate_name: unknown reference $ref"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] 1
      eco_pin disconnect $old $spare_name/$pin
    }
    connect_pin [$net getName] $spare_name/$pin
    dict set touched [$net getName] 1
    puts "ECO:   $gate_name $pin on [$net getName]"
  }
  $spare setDoNotTouch $held
  puts [format "ECO: gate %s (%s) on spare %s at %.1f %.1f um, %.1f um from its pins" $gate_name $kind $spare_name \
    [microns $sx] [microns $sy] [microns $distance]]
}

# Move and free the named pins
foreach move $moves {
  lassign $move action text ref
  set iterm [eco_iterm $text]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    eco_pin disconnect $old $text
  }
  if {$action eq "reconnect"} {
    if {[regexp {^(net|new):(.+)$} $ref -> how net_name]} {
      set net [$block findNet $net_name]
    } elseif {[regexp {^pin:(.+)$} $ref -> other]} {
      set net [[eco_iterm $other] getNet]
    } else {
      error "ECO: reconnect $text: unknown reference $ref"
    }
    if {$net eq "NULL"} {
      error "ECO: reconnect $text: $ref is no net"
    }
    eco_pin connect $net $text
    dict set touched [$net getName] 1
  }
  puts "ECO: $action $text[expr {$action eq "reconnect" ? " to [$net getName]" : ""}]"
}

# Reroute only the touched nets
# ECO_KEEP_WIRES=1 keeps the wires of existing nets other than the spare ties, for the router to
# extend; the ties lose a pin to each used spare and are always routed again.
set keep_wires [expr {[info exists ::env(ECO_KEEP_WIRES)] && $::env(ECO_KEEP_WIRES) eq "1"}]
set destroyed 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$keep_wires && [dict exists $before_nets $net_name] && ![string match spare_*_tie_*_net $net_name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: [llength $mapped] spares used, [dict size $touched] nets touched, $destroyed wires destroyed"

# ECO_TOP_LAYER bounds the global routes of the touched nets, so that their new wires follow guides
# below it and the layers above keep their masks. The bound is lifted again before the detailed
# route, which would otherwise route every net with wires above it anew.
set route_options {}
if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
  set_routing_layers -signal Metal1-$::env(ECO_TOP_LAYER)
  puts "ECO: global routes up to $::env(ECO_TOP_LAYER)"
}
global_route -end_incremental -guide_file $out/$eco_name.guide
if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
  set_routing_layers -signal $::signal_layers
}

# Route in detail; antennas are cured by metal alone, since no cell may be added
detailed_route -output_drc $out/${eco_name}_drc.rpt -bridge_antennas -verbose 1 {*}$route_options
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  detailed_route -output_drc $out/${eco_name}_drc.rpt -bridge_antennas -verbose 1 -or_seed 1 {*}$route_options
  set violations [detailed_route_num_drvs]
}
set antennas [check_antennas -report_file $out/${eco_name}_antenna.rpt]
puts "ECO: $violations router violations, $antennas antenna violations"

# Stop on any cell that the ECO changed
set changed {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![dict exists $before $inst_name] || [dict get $before $inst_name] ne \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst_name
  }
}
if {[llength $changed] > 0 || [dict size $before] != [llength [$block getInsts]]} {
  error "ECO: [llength $changed] cells added, moved or resized, not a metal-only change: [lrange $changed 0 9]"
}
if {$violations > 0 || $antennas > 0} {
  error "ECO: the route ends with $violations router and $antennas antenna violations"
}
global_connect
check_supply_pins

write_db $out/$eco_name.odb
write_def $out/$eco_name.def
write_verilog -remove_cells $fill_cells $out/$eco_name.v
puts "saved $eco_name"

# Report the figures on extracted wires
extract_parasitics -for_timing
read_constraints
timing_summary $eco_name
worst_paths 5
