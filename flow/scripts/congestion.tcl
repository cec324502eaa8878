# Congestion estimate of the placed block

source flow/lib/stage.tcl

read_db [flow_env ODB [flow_env BUILD]/2_place.odb]
source [flow_env TECH_SETUP]
source [flow_env BLOCK_SETUP]
set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) -clock $::tech(min_clock_layer)-$::tech(max_clock_layer)

# Reserve track share on the crowded lower layers, as the route stage will
foreach {layer adjustment} $::settings(route_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports [flow_env BUILD]/reports
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# Write the routing congestion map as a picture, then by grid cell; the map is filled when first drawn
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} $reports/congestion.png
gui::dump_heatmap Routing $reports/congestion_map.csv
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} $reports/congestion.png
