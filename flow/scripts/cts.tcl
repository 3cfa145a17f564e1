# Clock trees and repair after the tree

source flow/scripts/load.tcl
source flow/scripts/repair.tcl
load_stage 3_2_scan_stitch
set block [ord::get_db_block]
set top_layer [flow_setting FLOW_MAX_ROUTING_LAYER Metal5]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Leave scan_en free so that the shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# Build the trees
# Liberty allows a fanout of 8 on IHP, clock nets included, so no cluster may hold more sinks.
# The root nets get no non-default rule, because repair_timing stops on them (ODB-0445).
set cluster_size [flow_setting FLOW_CTS_CLUSTER_SIZE 8]
set cluster_diameter [flow_setting FLOW_CTS_CLUSTER_DIAMETER 60]
set buffer_distance [flow_setting FLOW_CTS_BUF_DISTANCE 100]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -distance_between_buffers $buffer_distance \
  -apply_ndr none -repair_clock_nets
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Time the tree with propagated clocks
# The SDC's port budgets follow the tree once clock_tree_built is set, so it is read again.
set ::clock_tree_built 1
set cts_sdc $sdc_file
source $cts_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Report the first tree at the memories
# The memory clock pins against the flops decide between an earlier memory clock and delay cells
# at the memory inputs.
set memory_clocks {}
set memory_inputs {}
set memory_outputs {}
foreach inst [macro_insts] {
  set name [$inst getName]
  lappend memory_clocks {*}[get_pins $name/A_CLK]
  lappend memory_inputs {*}[get_pins $name/A_* -filter "direction == input && name != A_CLK"]
  lappend memory_outputs {*}[get_pins $name/A_DOUT*]
}
set first_tree [open $build/reports/4_cts_first_tree.rpt w]
foreach pin $memory_clocks {
  puts $first_tree [format "memory clock %s arrival %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $first_tree
report_clock_skew >> $build/reports/4_cts_first_tree.rpt
report_clock_latency -include_internal_latency >> $build/reports/4_cts_first_tree.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -to $memory_inputs -group_path_count 5 -format summary \
    >> $build/reports/4_cts_first_tree.rpt
  report_checks -path_delay max -corner $corner -to $memory_inputs -group_path_count 5 -format summary \
    >> $build/reports/4_cts_first_tree.rpt
  report_checks -path_delay max -corner $corner -through $memory_outputs -group_path_count 5 -format summary \
    >> $build/reports/4_cts_first_tree.rpt
}
report_checks -path_delay min -corner slow -to $memory_inputs -group_path_count 1 \
  >> $build/reports/4_cts_first_tree.rpt
report_checks -path_delay max -corner slow -through $memory_outputs -group_path_count 1 \
  >> $build/reports/4_cts_first_tree.rpt
foreach corner {slow fast} {
  puts [format "flow: first tree, %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_stage 4_cts_tree

# Delay the gated clocks that take memory read data
# The offset is that of the registers' early clock against the memory's late one at the slow
# corner, as the read path's setup check pairs them.
delay_memory_read_gates [flow_setting FLOW_CTS_MEMORY_READ_SKEW 0.1] [flow_setting FLOW_ROUTE_SETUP_MARGIN 0.2] \
  [flow_setting FLOW_HOLD_MARGIN 0.1] [flow_setting FLOW_HOLD_SETUP_MARGIN 0.3] $build/reports/4_cts_memory_read.rpt
estimate_parasitics -placement

# Repair setup, then hold at both corners
# Sign-off extracts the slow corner at max RC (1.12 times the capacitance), so from the tree on the
# repairs keep a larger setup margin and a slew and load margin than placement (run 013). The
# diodes at the memory pins and the routed detours add more, so the slew margin is wider still
# (memory inputs at 0.760 ns against 0.595 in run 017, after a margin of 15%). Routing took up
# to 0.07 ns from the hold slack at the memory inputs in run 017, hence the hold margin of 0.1 ns.
set setup_margin [flow_setting FLOW_ROUTE_SETUP_MARGIN 0.2]
set hold_margin [flow_setting FLOW_HOLD_MARGIN 0.1]
set slew_margin [flow_setting FLOW_SLEW_MARGIN 40]
set cap_margin [flow_setting FLOW_CAP_MARGIN 25]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_reset_slew [flow_setting FLOW_RESET_MAX_SLEW 0.4]
repair_setup_stages $setup_margin [flow_setting FLOW_STAGE_SETUP_MARGIN 0.4]
repair_hold $hold_margin [flow_setting FLOW_HOLD_SETUP_MARGIN 0.3] [flow_setting FLOW_MEMORY_HOLD_MARGIN 0.15] \
  [flow_setting FLOW_MEMORY_LOOP_MARGIN 0.7]
delay_reset_synchronizers [flow_setting FLOW_RESET_DELAY_CELL sg13g2_dlygate4sd3_1]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/4_cts.odb
report_stage 4_cts
foreach corner {slow fast} {
  puts [format "flow: 4_cts, %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_clock_skew > $build/reports/4_cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format summary > $build/reports/4_cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format summary >> $build/reports/4_cts_paths.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format summary >> $build/reports/4_cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_cts_electrical.rpt
