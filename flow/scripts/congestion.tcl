# Congestion estimate of the placed block

source flow/lib/stage.tcl

read_db [flow_env BUILD]/2_place.odb
source [flow_env TECH_SETUP]
source [flow_env BLOCK_SETUP]
set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)

# Reserve track share on the crowded lower layers, as the route stage will
foreach {layer adjustment} $::settings(route_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file [flow_env BUILD]/reports/2_place_congestion.rpt -verbose
