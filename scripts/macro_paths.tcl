# Memory paths of one mode and corner

source scripts/flat_design.tcl
set mode [setting LAYOUT_MODE]
set corner [setting LAYOUT_CORNER slow]
set margin [setting LAYOUT_MACRO_MARGIN 0.357]
set macros [setting LAYOUT_MACROS]
set session [setting LAYOUT_MACRO_SESSION flat]
if {$session ni {flat level}} {
  error "unknown session $session"
}
load_flat $mode $corner
puts "session: $session"

# Sort library cells into kinds
set kinds {}
proc cell_kind {cell} {
  set master [get_property $cell ref_name]
  if {[dict exists $::kinds $master]} {
    return [dict get $::kinds $master]
  }
  set kind logic
  if {$master in $::macros} {
    set kind macro
  } elseif {[string match sg13g2_tie* $master]} {
    set kind tie
  } else {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} {
      set kind unknown
    } elseif {[string match {sg13g2_dl[hl]*} $master]} {
      set kind latch
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set kind clock_gate
    } elseif {[get_property $lib_cell is_sequential]} {
      set kind register
    } elseif {[get_property $lib_cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $lib_cell is_inverter]} {
      set kind inverter
    }
  }
  dict set ::kinds $master $kind
  return $kind
}

# Mark the logic that the test inputs reach
# Every cell in the fanout of scan_en and test_mode short of a register is test logic: scan enable
# buffers, test-mode muxes and the gates that they feed.
set test_cells {}
set test_ports [get_ports -quiet {scan_en test_mode}]
if {[llength $test_ports] == 0} {
  error "no scan_en or test_mode port"
}
if {$session eq "flat"} {
  foreach cell [get_fanout -from $test_ports -flat -only_cells -trace_arcs all] {
    if {[get_full_name $cell] ne "" && [cell_kind $cell] in {logic buffer inverter unknown}} {
      dict set test_cells [get_full_name $cell] 1
    }
  }
  puts "test logic: [dict size $test_cells] cells in the fanout of [lmap port $test_ports { get_full_name $port }]"
}

# Sort a macro's pins
# The BIST side of a port is timed like its functional side, since the BIST mode fences the
# functional side off and runs the memory through the BIST pins at the full clock. The library
# gives the clocks, the delay trim and the BIST select no timing check.
proc pin_role {pin} {
  set name [get_property $pin lib_pin_name]
  regsub {\[\d+\]$} $name "" base
  set direction [get_property $pin direction]
  if {[string match *_DLY $base] || [string match *_CLK $base] || [string match *_BIST_EN $base]} {
    return other
  }
  if {$direction eq "input"} {
    if {[string match *_BIST_* $base]} {
      return bist_input
    }
    return input
  }
  if {[string match *_DOUT $base]} {
    return read_data
  }
  return other
}

# Tell why a pin has no slack
# A held pin is itself constant under the mode's case analysis. A fenced pin has every check
# disabled by a constant, because the case analysis or a tie holds its port's enable off (the
# functional side in bist). A live pin keeps an enabled check, so its missing slack is a lost path.
# Which pins a mode may hold or fence is the summary's rule, not this session's.
proc pin_state {pin} {
  tee -variable text -quiet [list report_constant $pin]
  set lines [lsearch -all -inline -not -exact [split [string trim $text] "\n"] ""]
  if {[llength $lines] != 1 || ![regexp {^\S+ ([01XRF])( case=\S+)?$} [lindex $lines 0] -> value]} {
    error "unparsed constant of [get_full_name $pin]: $text"
  }
  if {$value in {0 1}} {
    return held
  }

  tee -variable text -quiet [list report_edges -to $pin]
  set checks 0
  set disabled 0
  set role ""
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^\S+ -> \S+ (.+)$} $line -> role]} {
      if {$role ne "wire"} {
        incr checks
      }
    } elseif {$role eq ""} {
      error "unparsed edge of [get_full_name $pin]: $line"
    } elseif {[regexp {^\s+Disabled by constant$} $line]} {
      if {$role ne "wire"} {
        incr disabled
      }
    } elseif {![regexp {^\s+(Condition: |Disabled by |[v^] -> [v^] )} $line]} {
      error "unparsed edge of [get_full_name $pin]: $line"
    }
  }
  if {$checks == 0} {
    return unchecked
  }
  if {$disabled == $checks} {
    return fenced
  }
  return live
}

# Check the cone into an input
proc input_faults {pin macro_name} {
  set faults {}
  set cells [get_fanin -to $pin -flat -only_cells -trace_arcs all]
  set starts [get_fanin -to $pin -flat -startpoints_only -trace_arcs all]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name eq $macro_name || $name eq ""} {
      continue
    }
    set kind [cell_kind $cell]
    if {[dict exists $::test_cells $name]} {
      lappend faults "test logic $name ([get_property $cell ref_name])"
    } elseif {$kind eq "latch"} {
      lappend faults "latch $name ([get_property $cell ref_name])"
    } elseif {$kind in {clock_gate unknown macro}} {
      lappend faults "$kind $name ([get_property $cell ref_name])"
    }
  }
  set registers 0
  set ties 0
  foreach start $starts {
    set start_name [get_full_name $start]
    if {[string first / $start_name] < 0} {
      lappend faults "driven from port $start_name"
    } elseif {[cell_kind [get_cells -of_objects $start]] eq "tie"} {
      incr ties
    } else {
      incr registers
    }
  }
  set tied [expr {$registers == 0 && $ties > 0 && [llength $faults] == 0}]
  if {$registers == 0 && !$tied && [llength $faults] == 0} {
    lappend faults "no register in its fanin"
  }
  return [list $faults $tied]
}

# Check that read data reaches one register's D pin through buffers only
proc read_faults {pin macro_name} {
  set faults {}
  set cells [get_fanout -from $pin -flat -only_cells -trace_arcs all]
  set ends [get_fanout -from $pin -flat -endpoints_only -trace_arcs all]
  set others {}
  foreach cell $cells {
    if {[get_full_name $cell] ni [list $macro_name ""]} {
      lappend others $cell
    }
  }
  if {[llength $others] == 0} {
    return [list {} 1]
  }
  set registers 0
  set between {}
  foreach cell $others {
    set kind [cell_kind $cell]
    if {$kind eq "register"} {
      incr registers
    } elseif {$kind ne "buffer"} {
      lappend between "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  if {[llength $between] > 0} {
    lappend faults "passes [join $between {, }] on the way to its register"
  }
  if {$registers != 1 || [llength $ends] != 1} {
    lappend faults "reaches $registers registers and [llength $ends] endpoints, not one"
  }
  foreach end $ends {
    if {[string first / [get_full_name $end]] < 0} {
      lappend faults "reaches port [get_full_name $end]"
    } elseif {[get_property $end lib_pin_name] ne "D"} {
      lappend faults "reaches [get_full_name $end], not a D pin"
    }
  }
  return [list $faults 0]
}

# Walk every memory
set instances [get_cells -hierarchical -quiet *]
set memories {}
foreach cell $instances {
  if {[get_property $cell ref_name] in $macros} {
    lappend memories $cell
  }
}
if {[llength $memories] == 0} {
  error "no memory of [join $macros {, }] in the design"
}
puts "memories: [llength $memories]"

set reports {}
set fault_count 0
set totals {live 0 timed 0 held 0 fenced 0 tied 0 untimed 0}
foreach memory [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $memories] {
  set name [get_full_name $memory]
  set counts {inputs 0 bist_inputs 0 tied 0 read_pins 0 unused_read_pins 0 live 0 timed 0 held 0 fenced 0 untimed 0}
  set faults {}
  set worst_input null
  set worst_input_pin ""
  set worst_hold null
  set worst_hold_pin ""
  set worst_read null
  set worst_read_pin ""
  set untimed_pins {}
  set records {}
  foreach pin [get_pins -of_objects $memory] {
    set role [pin_role $pin]
    if {$role eq "other"} {
      continue
    }
    set pin_name [get_full_name $pin]

    # Leave the cells on the paths to the flat session, which sees both levels
    # Tied pins count as held here.
    if {$session eq "level"} {
      dict incr counts [dict get {input inputs bist_input bist_inputs read_data read_pins} $role]
    } elseif {$role in {input bist_input}} {
      lassign [input_faults $pin $name] pin_faults tied
      if {$tied} {
        dict incr counts tied
        continue
      }
      dict incr counts [expr {$role eq "input" ? "inputs" : "bist_inputs"}]
    } else {
      lassign [read_faults $pin $name] pin_faults unused
      if {$unused} {
        dict incr counts unused_read_pins
        continue
      }
      dict incr counts read_pins
    }
    if {$session eq "flat"} {
      foreach fault $pin_faults {
        lappend faults "$pin_name: $fault"
      }
    }

    # Record the pin's state and slacks
    # The summary judges slacks, untimed pins and constant pins, since a pin that this session
    # leaves untimed may be timed in the level's own session.
    set slack [figure [get_property $pin slack_max]]
    if {$slack eq "null"} {
      set state [pin_state $pin]
      if {$state in {held fenced}} {
        dict incr counts $state
      } else {
        dict incr counts live
        dict incr counts untimed
        lappend untimed_pins $pin_name
      }
      lappend records [json_array [list [json_string $pin_name] [json_string $role] [json_string $state] null null]]
      continue
    }
    dict incr counts live
    dict incr counts timed
    set hold null
    if {$role eq "read_data"} {
      if {$worst_read eq "null" || $slack < $worst_read} {
        set worst_read $slack
        set worst_read_pin $pin_name
      }
    } else {
      if {$worst_input eq "null" || $slack < $worst_input} {
        set worst_input $slack
        set worst_input_pin $pin_name
      }
      set hold [figure [get_property $pin slack_min]]
      if {$hold ne "null" && ($worst_hold eq "null" || $hold < $worst_hold)} {
        set worst_hold $hold
        set worst_hold_pin $pin_name
      }
    }
    lappend records [json_array [list [json_string $pin_name] [json_string $role] [json_string timed] $slack $hold]]
  }
  incr fault_count [llength $faults]
  foreach key [dict keys $totals] {
    dict incr totals $key [dict get $counts $key]
  }
  puts [format "%-45s inputs %3d bist %3d tied %3d read %3d live %3d timed %3d held %3d fenced %3d worst input %s (%s) worst read %s (%s) faults %d" \
    $name [dict get $counts inputs] [dict get $counts bist_inputs] [dict get $counts tied] [dict get $counts read_pins] \
    [dict get $counts live] [dict get $counts timed] [dict get $counts held] [dict get $counts fenced] \
    $worst_input $worst_input_pin $worst_read $worst_read_pin [llength $faults]]
  foreach pin_name [lrange $untimed_pins 0 9] {
    puts "  untimed $pin_name"
  }
  foreach fault [lrange $faults 0 19] {
    puts "  fault $fault"
  }
  set entry [list name [json_string $name] master [json_string [get_property $memory ref_name]] \
    worst_input_slack_ns $worst_input worst_input_pin [json_string $worst_input_pin] \
    worst_read_slack_ns $worst_read worst_read_pin [json_string $worst_read_pin] \
    worst_input_hold_ns $worst_hold worst_input_hold_pin [json_string $worst_hold_pin] \
    faults [json_list $faults] untimed_pins [json_list $untimed_pins] pins [json_array $records]]
  dict for {key value} $counts {
    lappend entry $key $value
  }
  lappend reports [json_object $entry]
}

write_figures [setting LAYOUT_FIGURES] [list mode [json_string $mode] corner [json_string $corner] session [json_string $session] \
  margin_ns $margin parasitics [json_string [setting LAYOUT_PARASITICS]] clocks [json_string [setting LAYOUT_CLOCKS]] \
  parasitic_gaps $::parasitic_gap_count memories [json_array $reports] pins [json_object $totals]]
puts [format "memory paths in %s at %s, %s session: live %d, timed %d, constant %d (held %d, fenced %d), tied %d;\
  %d faults on the paths' cells, %d live pins without slack" $mode $corner $session [dict get $totals live] \
  [dict get $totals timed] [expr {[dict get $totals held] + [dict get $totals fenced]}] [dict get $totals held] \
  [dict get $totals fenced] [dict get $totals tied] $fault_count [dict get $totals untimed]]
