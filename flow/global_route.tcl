# Global route for a congestion reading

source flow/common.tcl
load_stage 6_detail_place
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -verbose \
  -congestion_report_file $out/7_congestion.rpt \
  -guide_file $out/7_global_route.guide

save_stage 7_global_route
