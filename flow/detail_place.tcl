# Detailed placement

source flow/common.tcl
source flow/spares.tcl
load_stage 5_scan_stitch
read_constraints
check_constraints
set_routing_layers -signal $signal_layers

# Add the spare clusters, outside the chains, which are stitched by now
insert_spares
estimate_parasitics -placement

# Repair slew, load and fanout
repair_design
global_connect
check_supply_pins

detailed_placement
improve_placement
check_placement -verbose

# Count the scan_en tree
set front [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set buffers 0
set depth 0
set loads 0
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        incr buffers
        lappend next [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr loads
      }
    }
  }
  set front $next
  if {[llength $next] > 0} {
    incr depth
  }
}
puts "scan_en tree: $buffers buffers and inverters in $depth levels to $loads pins"
report_spares

# Report the figures
utilization
report_design_area
report_worst_slack -max
report_tns
save_stage 6_detail_place
