# Fill, final views and timing on extracted parasitics

source flow/scripts/load.tcl
load_stage 5_route
set ::clock_tree_built 1
set final_sdc $sdc_file
source $final_sdc

# Fill the rows
# Plain fill only. Decap cells break Metal1 spacing (M1.b) on this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Write the final views
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v -remove_cells [list sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8]

# Extract and time both corners
extract_corners final

# Set the port budgets again on the extracted clock tree
# The SDC picks each port budget's reference register from the clock arrivals of the moment.
# Read before the parasitics, it picked another register than sign-off does, and the budget of
# m_axis_tready read 0.116 ns better than sign-off (run 027).
source $final_sdc
report_stage final
foreach corner {slow fast} {
  puts [format "flow: final, %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -format summary > $build/reports/final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format summary >> $build/reports/final_paths.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format summary >> $build/reports/final_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 1 > $build/reports/final_worst.rpt
report_clock_skew > $build/reports/final_skew.rpt

# List the worst core_clk endpoints for scripts/compare_slack.py
set endpoints [open $build/reports/final_endpoints.rpt w]
foreach path [find_timing_paths -path_delay max -corner slow -path_group core_clk -group_path_count 1000 \
    -endpoint_path_count 1] {
  puts $endpoints [format "%.4f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $endpoints
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
