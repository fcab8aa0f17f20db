# Flat design across the levels

# Read a setting from the environment, failing when it is unset
proc setting {name {default __none__}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne "__none__"} {
    return $default
  }
  error "setting $name is not given"
}

# Stop on an input that is not there
proc need_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    puts "FAIL missing input: $what ($path)"
    error "missing input: $what $path"
  }
}

# Name the kit views of a corner
# The kit names the fast corner of its memories at -55 C and that of its cells at -40 C.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_corner_libraries {corner} {
  if {![dict exists $::corner_views $corner]} {
    error "unknown corner $corner"
  }
  lassign [dict get $::corner_views $corner] cell_corner macro_corner
  set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set cells $views/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  need_file $cells "cell library at $corner"
  read_liberty $cells
  foreach macro [setting LAYOUT_MACROS] {
    set view $views/sg13g2_sram/lib/${macro}_$macro_corner.lib
    need_file $view "memory library at $corner"
    read_liberty $view
  }
  puts "libraries: cells $cell_corner, memories $macro_corner"

  # Read the timing views of blocks that the level holds as macros
  foreach view [setting LAYOUT_BLOCK_VIEWS ""] {
    need_file $view "block timing view at $corner"
    read_liberty $view
    puts "block view: $view"
  }
}

# Read the constraints of a mode, stopping on any warning
# A name that matches nothing is only a warning to read_sdc, and the constraint is then lost.
proc read_mode_constraints {sdc mode tree_built} {
  need_file $sdc "constraints"
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built $tree_built
  set wrapped [expr {$tree_built && [setting LAYOUT_BLOCK ""] ne ""}]
  if {$wrapped} {
    set ::top_reference ""
    foreach command {set_input_delay set_output_delay} {
      rename ::$command ::flat_sdc_$command
      interp alias {} ::$command {} ::top_reference_delay $command
    }
  }
  set failed [catch {tee -variable messages [list read_sdc $sdc]} result]
  if {$wrapped} {
    foreach command {set_input_delay set_output_delay} {
      interp alias {} ::$command {}
      rename ::flat_sdc_$command ::$command
    }
    puts "port budgets count from $::top_reference, the top's register nearest the top's mean"
  }
  if {$failed} {
    error $result
  }
  set warnings [regexp -all -inline -line {^(?:\[WARNING [^\]]*\]|Warning:).*$} $messages]
  foreach warning $warnings {
    puts "constraint fault: $warning"
  }
  if {[llength $warnings] > 0} {
    error "constraints $sdc: [llength $warnings] warnings while reading in mode $mode"
  }
  puts "constraints: $sdc in mode $mode"
}

# Set a port delay from the top's own reference register
# Sign-off of the top counts its port budgets from the top's register nearest the mean of the
# top's own registers, the partitions being macros there. Flat, the constraints' helper would
# take the register nearest the mean over both levels, which lies in a partition and shares less
# of the clock tree with the top's port registers, so the flat session takes the top's register.
proc top_reference_delay {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0} {
    if {$::top_reference eq ""} {
      set found [::clock_arrival::sinks clk]
      if {[dict size $found] != 1} {
        error "flat session: clock arrivals at [dict size $found] corners, expected one"
      }
      set pins {}
      dict for {pin time} [lindex $found 1] {
        if {[llength [split [get_full_name $pin] /]] == 2} {
          dict set pins [get_full_name $pin] $time
        }
      }
      if {[dict size $pins] == 0} {
        error "flat session: no register of the top itself"
      }
      set mean [::clock_arrival::mean $pins]
      set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] $pin }]
      set ::top_reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    }
    set args [lreplace $args $at [expr {$at + 1}] -reference_pin [get_pins $::top_reference]]
  }
  return [::flat_sdc_$command {*}$args]
}

# Count the drivers whose nets carry no parasitics
# Tie cells and outputs without a load need none.
proc parasitic_gaps {} {
  tee -variable text -quiet {report_parasitic_annotation -report_unannotated}
  set gaps {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[string first / $name] < 0} {
      set pin [get_ports -quiet $name]
    } else {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
    }
    if {[llength $pin] != 1} {
      lappend gaps $name
      continue
    }
    set loads [get_fanout -from $pin -flat -levels 1 -trace_arcs all]
    if {[llength $loads] <= 1} {
      continue
    }
    lappend gaps $name
  }
  return $gaps
}

# Read one SPEF file, grounding or keeping its coupling capacitances
# LAYOUT_COUPLING grounded counts each coupling capacitance once, as sign-off does. coupled keeps
# them and scales them by LAYOUT_COUPLING_LATE on the late side (setup data and launch clock, hold
# capture clock) and by LAYOUT_COUPLING_EARLY on the early side. The reader scales coupling only
# when it keeps it; grounded at read, a factor other than 0 counts as 1.
proc read_parasitics {file args} {
  switch -- [setting LAYOUT_COUPLING grounded] {
    grounded {
      read_spef {*}$args $file
    }
    coupled {
      set late [setting LAYOUT_COUPLING_LATE]
      set early [setting LAYOUT_COUPLING_EARLY]
      read_spef {*}$args -max -keep_capacitive_coupling -coupling_reduction_factor $late $file
      read_spef {*}$args -min -keep_capacitive_coupling -coupling_reduction_factor $early $file
      set ::coupling_note "coupling x$late late, x$early early"
    }
    default {
      error "unknown coupling setting [setting LAYOUT_COUPLING]"
    }
  }
}

# Link the levels, read their parasitics and the top's constraints for one mode and corner
# Each block instance takes the block level's netlist and its SPEF under the instance's path.
# LAYOUT_DEF_TOP reads a level alone from its routed DEF and the LEFs in LAYOUT_LEFS instead of its
# netlist. openroad needs this, since it links no netlist without a technology.
proc load_flat {mode corner} {
  set top [setting LAYOUT_TOP]
  set block [setting LAYOUT_BLOCK ""]
  set instances [setting LAYOUT_INSTANCES ""]
  set parasitics [setting LAYOUT_PARASITICS]
  set clocks [setting LAYOUT_CLOCKS]
  set layout [setting LAYOUT_DEF_TOP ""]
  if {$layout ne "" && $block ne ""} {
    error "a layout is read for $top alone, not with the netlist of $block"
  }

  # Check that every input is there before reading any
  if {$layout ne ""} {
    set inputs [list "layout of $top" $layout]
    foreach lef [setting LAYOUT_LEFS] {
      lappend inputs "LEF" $lef
    }
  } else {
    set inputs [list "netlist of $top" [setting LAYOUT_NETLIST_TOP]]
  }
  if {$block ne ""} {
    lappend inputs "netlist of $block" [setting LAYOUT_NETLIST_BLOCK]
  }
  if {$parasitics ne "none"} {
    lappend inputs "parasitics of $top at $corner" [setting LAYOUT_SPEF_TOP]
    if {$block ne ""} {
      foreach instance $instances {
        lappend inputs "parasitics of $block at $corner" \
          [string map [list %INSTANCE% $instance] [setting LAYOUT_SPEF_BLOCK]]
      }
    }
  }
  set missing 0
  foreach {what path} $inputs {
    if {![file exists $path]} {
      puts "FAIL missing input: $what ($path)"
      incr missing
    }
  }
  if {$missing > 0} {
    if {$parasitics eq "spef"} {
      puts "The back end writes each level's netlist and SPEF files; before them, set LAYOUT_PARASITICS\
        to placement, global_route or extract to estimate on an earlier LAYOUT_STAGE."
    }
    error "$missing inputs missing"
  }
  read_corner_libraries $corner

  # Read the netlists, or the level's layout
  if {$layout ne ""} {
    foreach lef [setting LAYOUT_LEFS] {
      read_lef $lef
    }
    read_def $layout
    set design [[ord::get_db_block] getName]
    if {$design ne $top} {
      error "layout $layout holds $design, not $top"
    }
  } else {
    if {$block ne ""} {
      read_verilog [setting LAYOUT_NETLIST_BLOCK]
    }
    read_verilog [setting LAYOUT_NETLIST_TOP]
    link_design $top
  }
  puts "linked $top: [llength [get_cells -hierarchical *]] instances"

  # Check that each block instance is there
  if {$block ne ""} {
    set found [lmap cell [get_cells -quiet -filter "ref_name == $block" *] { get_full_name $cell }]
    if {[lsort $found] ne [lsort $instances]} {
      error "instances of $block are {$found}, expected {$instances}"
    }
  }

  # Read the parasitics
  switch -- $parasitics {
    spef - placement - global_route - extract {
      set top_spef [setting LAYOUT_SPEF_TOP]
      need_file $top_spef "parasitics of $top at $corner"
      read_parasitics $top_spef
      if {$block ne ""} {
        foreach instance $instances {
          set block_spef [string map [list %INSTANCE% $instance] [setting LAYOUT_SPEF_BLOCK]]
          need_file $block_spef "parasitics of $block at $corner"
          read_parasitics $block_spef -path $instance
        }
      }
      set source [dict get {
        spef "extracted SPEF of each level"
        placement "ESTIMATED from placement, not extracted"
        global_route "ESTIMATED from global routes, not extracted"
        extract "extracted here from the stage's wires with the platform's rules, one RC corner"
      } $parasitics]
      if {[info exists ::coupling_note]} {
        append source ", $::coupling_note"
      }
      puts "parasitics: $source"
    }
    none {
      puts "parasitics: NONE, pin loads only"
    }
    default {
      error "unknown parasitics source $parasitics"
    }
  }

  # Read the constraints
  if {$clocks ni {propagated ideal}} {
    error "unknown clock setting $clocks"
  }
  read_mode_constraints [setting LAYOUT_SDC] $mode [expr {$clocks eq "propagated"}]
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
    puts "clocks: propagated"
  } else {
    puts "clocks: IDEAL, before the tree"
  }

  # Check that every loaded net has parasitics
  if {$parasitics ne "none"} {
    set gaps [parasitic_gaps]
    if {[llength $gaps] > 0} {
      puts "nets without parasitics: [llength $gaps], as [lrange $gaps 0 9]"
      if {$parasitics eq "spef"} {
        error "[llength $gaps] loaded nets have no parasitics"
      }
    } else {
      puts "nets without parasitics: none"
    }
    set ::parasitic_gap_count [llength $gaps]
  } else {
    set ::parasitic_gap_count 0
  }
  set ::load_note [list parasitics $parasitics clocks $clocks mode $mode corner $corner]
}

# Turn a slack or slew in ns into a number, or null where nothing is timed
proc figure {value {digits 4}} {
  if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e20} {
    return null
  }
  return [format %.${digits}f $value]
}

# Find the worst endpoint of each side that is not a latch
# A latch that borrows shows a slack of 0, which would hide the worst register behind it.
proc latch_pin {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  return [string match {sg13g2_dl[hl]*} [get_property $cell ref_name]]
}

proc worst_end {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  set latches 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[latch_pin $pin]} {
      incr latches
      continue
    }
    return [list [get_full_name $pin] [figure [get_property $path slack]] $latches \
      [get_full_name [get_property $path startpoint]]]
  }
  return [list "" null $latches ""]
}

# Write figures as JSON
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t \r \\r} $text]\""
}

proc json_object {pairs} {
  set items {}
  foreach {key value} $pairs {
    lappend items "[json_string $key]: $value"
  }
  return "{[join $items {, }]}"
}

proc json_array {values} {
  return "\[[join $values {, }]\]"
}

proc json_list {values} {
  return [json_array [lmap value $values { json_string $value }]]
}

proc write_figures {path pairs} {
  set file [open $path.tmp w]
  puts $file [json_object $pairs]
  close $file
  file rename -force $path.tmp $path
  puts "wrote $path"
}
