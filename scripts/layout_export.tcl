# Netlist and parasitics of one level's stage

source scripts/flat_design.tcl
set level [setting LAYOUT_LEVEL]
set database [setting LAYOUT_DATABASE]
set parasitics [setting LAYOUT_PARASITICS]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Load the stage at both corners
need_file $database "database of $level"
define_corners slow fast
foreach corner {slow fast} {
  lassign [dict get $corner_views $corner] cell_corner macro_corner
  set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty -corner $corner $views/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro [setting LAYOUT_MACROS] {
    read_liberty -corner $corner $views/sg13g2_sram/lib/${macro}_$macro_corner.lib
  }
}
read_db $database
puts "loaded $database"

# Write the netlist without the cells that have no logic
set netlist [setting LAYOUT_NETLIST_OUT ""]
if {$netlist ne ""} {
  set physical [get_lib_cells -quiet {*/sg13g2_fill_* */sg13g2_decap_*}]
  write_verilog -remove_cells $physical $netlist
  puts "netlist: $netlist"
}

# Write the parasitics of each corner
# The platform has one set of wire values, so both corners get the same wires.
set spef [setting LAYOUT_SPEF_OUT ""]
if {$spef ne ""} {
  source $platform/setRC.tcl
  set_extraction_rules_file $platform/rcx_patterns.rules
  switch -- $parasitics {
    placement {
      estimate_parasitics -placement -spef_file $spef.spef
    }
    global_route {
      estimate_parasitics -global_routing -spef_file $spef.spef
    }
    extract {
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $spef.spef
      foreach corner {slow fast} {
        file copy -force $spef.spef ${spef}_$corner.spef
      }
      file delete $spef.spef
    }
    default {
      error "parasitics $parasitics are not made here"
    }
  }
  foreach corner {slow fast} {
    need_file ${spef}_$corner.spef "parasitics written at $corner"
  }
  puts "parasitics ($parasitics): ${spef}_slow.spef ${spef}_fast.spef"
}
