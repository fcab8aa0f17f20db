# Scan cell queries

# Name the scan twin of each kit flip-flop
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[dict exists $::scan_twins $name] || $name in [dict values $::scan_twins]}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find the registers that make or hold a reset, which stay out of the chains
proc reset_registers {} {
  set found {}
  set visited {}
  set front {}
  foreach inst [[ord::get_db_block] getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL" && [is_register $inst]} {
      lappend front [$reset getNet]
    }
  }
  set front [lsort -unique $front]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
      set driver [driver_inst $net]
      if {$driver eq ""} {
        continue
      }
      if {[is_register $driver]} {
        dict set found [$driver getName] $driver
        continue
      }
      if {[[$driver getMaster] isBlock]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }

  # Add the earlier stages of each synchronizer
  set stages [dict values $found]
  while {[llength $stages] > 0} {
    set earlier {}
    foreach inst $stages {
      set data [$inst findITerm D]
      set driver [driver_inst [$data getNet]]
      while {$driver ne "" && [is_buffer $driver]} {
        set driver [driver_inst [[$driver findITerm A] getNet]]
      }
      if {$driver ne "" && [is_register $driver] && ![dict exists $found [$driver getName]]} {
        dict set found [$driver getName] $driver
        lappend earlier $driver
      }
    }
    set stages $earlier
  }

  foreach pattern $::scan_exclude {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]] && [is_register $inst]} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return [dict values $found]
}

# List the flip-flops that become scan cells
proc scan_candidates {} {
  set excluded {}
  foreach inst [reset_registers] {
    dict set excluded [$inst getName] 1
  }
  puts "registers kept out of the chains: [lsort [dict keys $excluded]]"
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::scan_twins $master] && ![dict exists $excluded [$inst getName]]} {
      lappend candidates $inst
    }
  }
  puts "scan candidates: [llength $candidates]"
  return $candidates
}

# Follow a port through its buffers to the net that it feeds
proc port_net_forward {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}
