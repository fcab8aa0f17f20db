# Stand-alone constraints of one level, grade, mode and corner

source scripts/flat_design.tcl
set level [setting HANDOFF_LEVEL]
set grade [setting HANDOFF_GRADE]
set mode [setting HANDOFF_MODE]
set out_folder [setting HANDOFF_OUT]
set flow_folder [setting HANDOFF_FLOW build/flow]
set parasitics [setting HANDOFF_PARASITICS]
set block [setting HANDOFF_BLOCK ""]
set sdc [setting HANDOFF_SOURCE constraints/$level.sdc]
set corner [setting HANDOFF_CORNER]
set handoff_file $out_folder/${level}_${grade}_${mode}_$corner.sdc

# Check every input before reading any
source flow/$level/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Write one file a corner, as sign-off times one corner a session and takes the register nearest
# that corner's mean clock arrival for the port budgets; one file for both corners named one
# register, and hold read up to 0.014 ns off sign-off at the slow corner
set corners [list $corner]
need_file $sdc "constraints of $level"
need_file $flow_folder/$level/final.def "final layout of $level"
foreach corner $corners {
  lassign [dict get $corner_views $corner] cell_corner macro_corner
  need_file $parasitics/$cell_corner.spef "parasitics of $level at $corner"
  if {$block ne ""} {
    need_file $flow_folder/$block/${block}_$corner.lib "timing view of $block at $corner"
  }
}
if {$block ne ""} {
  need_file $flow_folder/$block/$block.lef "abstract of $block"
}

# Load the final layout at the corner
# The cells are timed with the PDK's library, as in sign-off. Another copy gives other pin
# capacitance ranges and can move the register that is nearest the mean clock arrival.
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_views $corner] cell_corner macro_corner
  read_liberty -corner $corner $views/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $kit_macros {
    read_liberty -corner $corner $views/sg13g2_sram/lib/${macro}_$macro_corner.lib
  }
  if {$block ne ""} {
    read_liberty -corner $corner $flow_folder/$block/${block}_$corner.lib
  }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $kit_macros {
  read_lef $views/sg13g2_sram/lef/$macro.lef
}
if {$block ne ""} {
  read_lef $flow_folder/$block/$block.lef
}
read_def $flow_folder/$level/final.def
puts "loaded $flow_folder/$level/final.def"

# Read the extracted wires, so that the clock arrivals are those of sign-off
foreach corner $corners {
  lassign [dict get $corner_views $corner] cell_corner macro_corner
  read_spef -corner $corner $parasitics/$cell_corner.spef
}
puts "parasitics: $parasitics at corners $corners"

# Record each constraint as the source file applies it
# Queries keep the pattern they were given, and each command keeps its source line, so that the
# written file has the same port groups and comments as the source. The wrappers call through a
# variable, because the timer reads each frame's command as a list to find the SDC line.
namespace eval ::handoff {
  variable sdc [file normalize $::sdc]
  variable calls {}
  variable queries {}
}

proc ::handoff::caller_line {} {
  set frame [info frame -2]
  if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::handoff::sdc} {
    return [dict get $frame line]
  }
  return 0
}

proc ::handoff::query {command args} {
  set call [list ::handoff::real_$command {*}$args]
  set result [uplevel 1 $call]
  if {[caller_line] > 0 && $result ne ""} {
    set words [lsearch -all -inline -not -exact $args -quiet]
    dict set ::handoff::queries $result "\[[string trimright "$command [join [lmap word $words { list $word }]]"]\]"
  }
  return $result
}

proc ::handoff::constraint {command args} {
  set line [caller_line]
  if {$line == 0} {
    error "$command was called from outside $::handoff::sdc, which the hand-off can't follow"
  }
  lappend ::handoff::calls [list $line $command $args]
  set call [list ::handoff::real_$command {*}$args]
  uplevel 1 $call
}

set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
  all_clocks all_registers current_design}
set constraint_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense set_clock_gating_check
  set_timing_derate set_case_analysis set_logic_zero set_logic_one set_logic_dc set_false_path
  set_multicycle_path set_max_delay set_min_delay set_max_time_borrow set_disable_timing group_path
  set_driving_cell set_drive set_input_transition set_load set_fanout_load set_max_fanout
  set_max_transition set_max_capacitance set_input_delay set_output_delay set_ideal_network
  set_ideal_latency set_ideal_transition set_operating_conditions set_wire_load_model set_wire_load_mode
  set_min_pulse_width set_data_check set_resistance set_port_fanout_number unset_path_exceptions
  set_assigned_delay set_assigned_transition set_assigned_check read_sdc}
foreach command [concat $query_commands $constraint_commands] {
  if {[info commands ::$command] eq ""} {
    continue
  }
  set kind [expr {$command in $query_commands ? "query" : "constraint"}]
  rename ::$command ::handoff::real_$command
  interp alias {} ::$command {} ::handoff::$kind $command
}

# Evaluate the source constraints in the grade and mode, with the tree built and every driver in place
# The partition's timing views leave the drivers out, and the hand-off must not. The grade is set
# here, because make exports a default grade to every session.
unset -nocomplain ::env(SDC_WITHOUT_DRIVERS)
set SPEED_GRADE $grade
set ::env(SPEED_GRADE) $grade
set SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
tee -variable messages [list uplevel #0 [list source $sdc]]
set warnings [regexp -all -inline -line {^(?:\[WARNING [^\]]*\]|Warning:).*$} $messages]
foreach warning $warnings {
  puts "constraint fault: $warning"
}
if {[llength $warnings] > 0} {
  error "constraints $sdc: [llength $warnings] warnings in grade $grade, mode $mode"
}
puts "constraints: $sdc in grade $grade, mode $mode, [llength $::handoff::calls] commands"

# Name an argument as a query, an object or a plain word
proc ::handoff::word {value} {
  if {[dict exists $::handoff::queries $value]} {
    return [dict get $::handoff::queries $value]
  }
  set kinds [lsort -unique [lmap item $value { regexp -inline {_p_[A-Za-z]+$} $item }]]
  if {[llength $kinds] == 1 && [lindex $kinds 0] ne ""} {
    set query [dict get {_p_Pin get_pins _p_Port get_ports _p_Clock get_clocks _p_Instance get_cells
      _p_Net get_nets _p_LibertyCell get_lib_cells} [lindex $kinds 0]]
    set names [lmap item $value { get_full_name $item }]
    return "\[$query [list [join $names]]\]"
  }
  return [list $value]
}

# Read the source's comments
# A paragraph's first comment line names its group. A comment right above a command explains it.
set file [open $sdc]
set source_lines [split [read $file] \n]
close $file

proc ::handoff::comment_line {number} {
  regexp {^\s*#} [lindex $::source_lines [expr {$number - 1}]]
}

proc ::handoff::blank_line {number} {
  expr {[string trim [lindex $::source_lines [expr {$number - 1}]]] eq ""}
}

proc ::handoff::comments_above {line} {
  set first $line
  while {$first > 1 && [comment_line [expr {$first - 1}]]} {
    incr first -1
  }
  set block {}
  for {set number $first} {$number < $line} {incr number} {
    lappend block [string trim [lindex $::source_lines [expr {$number - 1}]]]
  }
  return [list $first $block]
}

proc ::handoff::paragraph_head {line} {
  set first $line
  while {$first > 1 && ![blank_line [expr {$first - 1}]]} {
    incr first -1
  }
  if {![comment_line $first]} {
    return [list 0 {}]
  }
  return [list $first [string trim [lindex $::source_lines [expr {$first - 1}]]]]
}

# Write the commands in the order applied, each group under its heading
set reference_pins {}
foreach call $::handoff::calls {
  lassign $call line command arguments
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0} {
    dict set reference_pins [get_full_name [lindex $arguments $at+1]] 1
  }
}
set text {}
lappend text "# $level constraints, speed grade $grade MHz, mode $mode, $corner corner"
lappend text "# Generated by scripts/handoff_sdc.tcl from $sdc for grade $grade, mode $mode on the final layout."
set written {}
set reference_noted 0
set clock_lines {}
foreach call $::handoff::calls {
  lassign $call line command arguments
  lassign [::handoff::paragraph_head $line] head_line head
  lassign [::handoff::comments_above $line] block_line block
  set comment_lines {}
  if {$head_line > 0 && ![dict exists $written $head_line]} {
    dict set written $head_line 1
    lappend comment_lines "" $head
  }
  if {[llength $block] > 0 && ![dict exists $written $block_line]} {
    dict set written $block_line 1
    if {$block_line == $head_line} {
      set block [lrange $block 1 end]
    }
    lappend comment_lines {*}$block
  }
  if {"-reference_pin" in $arguments && !$reference_noted} {
    set reference_noted 1
    set pins [dict keys $reference_pins]
    if {[llength $pins] != 1} {
      error "the port budgets count from [llength $pins] reference pins, expected one: $pins"
    }
    lappend text "" "# Budgets in ns from the mean clock arrival" \
      "# The reference pin is the clock pin of the register whose clock arrival lies nearest the mean" \
      "# at the $corner corner of the extracted final layout, as sign-off takes it."
  }
  set text [concat $text $comment_lines]
  # Break a long command before its objects
  set words [lmap argument $arguments { ::handoff::word $argument }]
  set command_text [join [concat $command $words]]
  if {[string length $command_text] > 100 && [llength $words] > 1} {
    set command_text "[join [concat $command [lrange $words 0 end-1]]] \\\n    [lindex $words end]"
  }
  lappend text $command_text
  if {$command eq "create_clock" || ($command eq "set_clock_uncertainty" && [llength $clock_lines])} {
    lappend clock_lines [expr {[llength $text] - 1}]
  }
}

# Propagate the clocks through the built tree
# Sourcing the constraints with the tree built leaves every clock propagated.
set propagated [lmap clock [all_clocks] { if {![$clock is_propagated]} continue; get_full_name $clock }]
set stated [lsearch -index 1 -exact $::handoff::calls set_propagated_clock]
if {[llength $propagated] > 0 && $stated < 0} {
  if {![llength $clock_lines]} {
    error "propagated clocks $propagated have no create_clock in $sdc"
  }
  set after [lindex $clock_lines end]
  set text [linsert $text [expr {$after + 1}] "# Time the clock through the built tree" \
    "set_propagated_clock \[get_clocks [list $propagated]\]"]
}
if {!$reference_noted} {
  error "no port budget names a reference pin, so the constraints did not see the built clock tree"
}

# Check that the file stands alone
# It is read in a safe interpreter that knows no variable, no file and no source, and must name
# no mode variable, environment or installed file.
set body [join $text \n]\n
set reader [interp create -safe]
foreach query $query_commands {
  $reader eval [list proc $query {args} { return object }]
}
$reader eval { proc unknown {args} { return } }
if {[catch { $reader eval $body } message]} {
  error "the hand-off constraints do not stand alone: $message"
}
interp delete $reader
set commands [join [lsearch -all -inline -not -regexp $text {^\s*#}] \n]
foreach {pattern where} {SIGNOFF_MODE body SPEED_GRADE body SDC_WITHOUT_DRIVERS body env( body /opt/ body PDK_ROOT body FLOW_HOME body
    sdc_mode commands sdc_grade commands .tcl commands .lib commands} {
  if {[string first $pattern [set $where]] >= 0} {
    error "the hand-off constraints still hold '$pattern'"
  }
}
if {[regexp -line {^\s*(source|include|read_sdc)\s} $body]} {
  error "the hand-off constraints still read another file"
}

file mkdir $out_folder
set file [open $handoff_file.tmp w]
puts -nonewline $file $body
close $file
file rename -force $handoff_file.tmp $handoff_file
puts "wrote $handoff_file: [llength $::handoff::calls] commands, reference [dict keys $reference_pins]"
