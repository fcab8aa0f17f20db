# Global route for a congestion reading

source flow/common.tcl
load_stage 6_detail_place
read_constraints
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -verbose \
  -congestion_report_file $out/7_congestion.rpt \
  -guide_file $out/7_global_route.guide

# Count the blocks' signal pins that the router can reach
pin_access
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set reached 0
  set missed {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [$iterm getPrefAccessPoints]] > 0} {
      incr reached
    } else {
      lappend missed [[$iterm getMTerm] getName]
    }
  }
  puts [format "pin access %s (%s): %d of %d connected pins%s" [$inst getName] [$inst getOrient] \
    $reached [expr {$reached + [llength $missed]}] [expr {[llength $missed] ? ", none at [lrange $missed 0 9]" : ""}]]
}

save_stage 7_global_route
