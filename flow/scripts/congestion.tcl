# Routing congestion map of the globally routed design
#
# Routes the database of the global-route stage again with that stage's layers and adjustments and
# writes the router's congestion heat map (per grid cell, the worst usage of a layer's capacity in
# percent) to FLOW_BUILD/reports/5_1_congestion.csv. scripts/images.py draws it.

source flow/scripts/load.tcl
read_db $build/5_1_global_route.odb
set top_layer [flow_setting FLOW_MAX_ROUTING_LAYER Metal5]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
global_route -congestion_iterations 50 -allow_congestion
gui::dump_heatmap Routing $build/reports/5_1_congestion.csv
puts "flow: wrote $build/reports/5_1_congestion.csv"
