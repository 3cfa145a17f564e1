# Global routing, antennas and repair

source flow/scripts/load.tcl
source flow/scripts/repair.tcl
load_stage 4_cts
set ::clock_tree_built 1
set route_sdc $sdc_file
source $route_sdc
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Protect the memory pins
# The memory's LEF has no antenna values, so check_antennas cannot see the nets across its edge.
# A diode goes beside each memory input and beside each gate that a memory output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {iterm x y} {
  set name "memory_diode_$::diodes"
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}
foreach macro [macro_insts] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        continue
      }
      set box [$iterm getBBox]
      add_diode $iterm [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $macro} {
          lassign [[$load getInst] getLocation] x y
          add_diode $load $x $y
        }
      }
    }
  }
}
puts "flow: $diodes diodes at the memory pins"
detailed_placement
global_connect

# Set routing layers and capacity
# Signals and clocks use Metal2 to Metal5. Holding back most of Metal2 and half of Metal3 keeps
# detailed routing from crowding the pin layer.
set top_layer [flow_setting FLOW_MAX_ROUTING_LAYER Metal5]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

# Route globally
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing

# Set the port budgets again on the routed clock tree
# The SDC picks each port budget's reference register from the clock arrivals of the moment.
# Read before the parasitics, it picked another register than sign-off does, and the budget of
# m_axis_tready read 0.116 ns better than sign-off (run 027).
source $route_sdc
unset_case_analysis [get_ports scan_en]
report_stage 5_1_global_route_first

# Repair timing on the global routes
global_route -start_incremental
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
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_incremental.rpt

# Repair antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
estimate_parasitics -global_routing

write_db $build/5_1_global_route.odb
report_stage 5_1_global_route
foreach corner {slow fast} {
  puts [format "flow: 5_1_global_route, %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -format summary > $build/reports/5_1_global_route_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format summary >> $build/reports/5_1_global_route_paths.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format summary >> $build/reports/5_1_global_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_1_global_route_electrical.rpt
