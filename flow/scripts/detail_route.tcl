# Detailed routing

source flow/scripts/load.tcl
load_stage 5_1_global_route
set top_layer [flow_setting FLOW_MAX_ROUTING_LAYER Metal5]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer

# Route with a fixed thread count
# The router's run time and result depend on its threads, so they are pinned.
set_thread_count [flow_setting FLOW_ROUTE_THREADS 8]
detailed_route -droute_end_iter [flow_setting FLOW_ROUTE_ITERATIONS 64] \
  -output_drc $build/reports/5_2_route_drc.rpt -verbose 1

# Repair antennas left on the routed wires, then route again
# Each round reroutes only the nets that got a diode.
set rounds 0
while {[check_antennas -report_file $build/reports/5_2_antenna.rpt] && $rounds < 4} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
  incr rounds
}

write_db $build/5_route.odb
