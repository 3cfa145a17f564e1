# Timing repair on the routed design

source flow/scripts/load.tcl
source flow/scripts/repair.tcl
read_libraries
read_db $build/final.odb
set ::clock_tree_built 1
set eco_sdc $sdc_file
source $eco_sdc
unset_case_analysis [get_ports scan_en]
set_corner_rc
set block [ord::get_db_block]
set top_layer [flow_setting FLOW_MAX_ROUTING_LAYER Metal5]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Read the sign-off parasitics, or extract
# Each corner takes its own SPEF where sign-off left one.
set spef_dir [flow_setting FLOW_ECO_SPEF_DIR build/signoff/rcs_top/parasitics]
set slow_spef [lindex [glob -nocomplain $spef_dir/slow*.spef] 0]
set fast_spef [lindex [glob -nocomplain $spef_dir/fast*.spef] 0]
if {$slow_spef ne "" && $fast_spef ne ""} {
  puts "flow: parasitics $slow_spef and $fast_spef"
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
} else {
  puts "flow: no sign-off parasitics, extracting"
  extract_corners eco_start
}

# Set the port budgets again on the extracted clock tree
# The SDC picks each port budget's reference register from the clock arrivals of the moment.
# Read before the parasitics, it picked another register than sign-off does, and the budget of
# m_axis_tready read 0.116 ns better than sign-off (run 027).
source $eco_sdc
unset_case_analysis [get_ports scan_en]
set least_setup [flow_setting FLOW_ECO_LEAST_SETUP 0.1]
set worst_setup 1e9
set worst_hold 1e9
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts [format "flow: eco start, %s corner: setup %.3f ns, hold %.3f ns" $corner $setup $hold]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}

# Keep the routed design where nothing is left to repair
# The database, DEF and netlist are then copies of the routed ones, so the GDS and sign-off judge
# exactly what routing gave. Every path group must keep least_setup of setup slack at sign-off.
proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $slew] && $slew > $limit && [string is double -strict $arrival]
        && abs($arrival) < 1e6} {
      lappend pins $pin
    }
  }
  return $pins
}
set clock_slew_limit [flow_setting FLOW_ECO_CLOCK_SLEW 0.19]
set slow_clock_count [llength [slow_clock_pins $clock_slew_limit]]
puts "flow: eco start, $slow_clock_count register clock pins above $clock_slew_limit ns of slew"
if {$worst_setup >= $least_setup && $worst_hold >= 0.0 && $slow_clock_count == 0} {
  puts "flow: eco, setup and hold met on the sign-off parasitics, routed design kept"
  foreach extension {odb def v} {
    file copy -force $build/final.$extension $build/eco.$extension
  }
  report_stage eco
  exit 0
}

# Note where every cell stands
set before [dict create]
set before_boxes [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set before [$inst getName] [list [$inst getLocation] $master]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  set box [$inst getBBox]
  dict set before_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Take the delay cells off the failing setup paths
# Hold repair before routing put up to three delay cells on a lane's accumulate path into a memory
# input, which also has a short path to hold (run 022). On sign-off's parasitics they cost more than
# the setup slack, so every delay cell on a path that misses setup becomes a plain buffer (removing
# it in the incremental global route stops with GRT-0703), and hold is repaired again below with
# sign-off's parasitics and a setup margin.
set delay_cells [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set inst [[get_property $point pin] instance]
    if {[string match sg13g2_dlygate* [get_property $inst ref_name]]} {
      dict set delay_cells [get_full_name $inst] 1
    }
  }
}
set delay_nets {}
dict for {name unused} $delay_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend delay_nets [[$iterm getNet] getName]
    }
  }
}
puts "flow: [dict size $delay_cells] delay cells on failing setup paths"

# Read the pins that earlier attempts found without access (DRT-1231)
# Each attempt starts again from the routed database, so the repair repeats exactly, and the logs
# of the failed attempts name the pins. After three failed attempts every signal net is routed
# again, globally and in detail, as in the route stage.
set blocked {}
set failed_attempts 0
foreach log [glob -nocomplain $build/logs/eco_attempt_*.log] {
  set file [open $log]
  set text [read $file]
  close $file
  if {[string first "DRT-1231" $text] >= 0} {
    incr failed_attempts
  }
  foreach line [split $text "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend blocked [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
  }
}
set full_route [expr {$failed_attempts >= 3}]

# Find a cell by the name that the router printed
proc find_printed_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    puts "flow: ERROR $name from an earlier DRT-1231 is not in the design"
    exit 1
  }
  return $inst
}

# Repair on the routed design
remove_fillers
if {!$full_route} {
  global_route -start_incremental
}
dict for {name unused} $delay_cells {
  replace_cell [get_cells $name] sg13g2_buf_1
}

set setup_margin [flow_setting FLOW_ECO_SETUP_MARGIN 0.15]

# Delay the gated clocks that take memory read data
# A memory runs on the free tree, while the registers that take its read data can sit behind a
# clock gate whose branch the tree builder clocked earlier. In run 028 the input buffer's read data
# registers took their clock 0.42 ns before the memory and missed setup by 0.093 ns, with 5.9 ns
# to spare on their own paths. Such a gate gets clock buffers after its output, as many as the
# setup slack of the failing registers' own paths and the hold slack of the paths into them
# allow. The clock tree stage already delays these gates by a stated offset, so this step takes
# only what routing leaves and adds nothing where their registers meet setup.
proc find_printed_inst_or_null {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
  }
  return $inst
}
proc driving_clock_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return $driver
    }
    if {![regexp {^sg13g2_buf_} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set skew_nets {}
set skew_gates [dict create]
set skew_registers [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $least_setup -group_path_count 500 \
    -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[string last / $start] < 0 || [string last / $end] < 0} {
    continue
  }
  set memory [find_printed_inst_or_null [string range $start 0 [expr {[string last / $start] - 1}]]]
  set flop [find_printed_inst_or_null [string range $end 0 [expr {[string last / $end] - 1}]]]
  if {$memory eq "NULL" || [[$memory getMaster] getName] ne $::sram_master} {
    continue
  }
  if {$flop eq "NULL" || [$flop findITerm CLK] eq "NULL"} {
    continue
  }
  set gate [driving_clock_gate [[$flop findITerm CLK] getNet]]
  if {$gate eq ""} {
    continue
  }
  set slack [get_property $path slack]
  dict lappend skew_registers [$gate getName] [get_property $path endpoint]
  if {![dict exists $skew_gates [$gate getName]] || $slack < [dict get $skew_gates [$gate getName]]} {
    dict set skew_gates [$gate getName] $slack
  }
}
set skew_step [flow_setting FLOW_ECO_SKEW_STEP 0.1]
dict for {name worst} $skew_gates {
  set gate [$block findInst $name]
  set gclk [[$gate findITerm GCLK] getNet]
  set inputs [dict get $skew_registers $name]
  set outputs {}
  foreach pin $inputs {
    lappend outputs {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  }
  # Read each slack before the next search, which frees the paths of the one before
  set paths [find_timing_paths -path_delay max -corner slow -through $outputs -group_path_count 1]
  set room_setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
  set paths [find_timing_paths -path_delay min -corner fast -to $inputs -group_path_count 1]
  set room_hold [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
  set need [expr {$least_setup + $setup_margin - $worst}]
  set count [expr {int(ceil($need / $skew_step))}]
  if {$need + $least_setup + $setup_margin > $room_setup || $count * $skew_step * 0.5 > $room_hold} {
    puts [format "flow: clock gate %s left as it is: %.3f ns needed, %.3f ns of setup and %.3f ns of hold to spare" \
      $name $need $room_setup $room_hold]
    continue
  }
  lassign [$gate getLocation] x y
  set net $gclk
  lappend skew_nets [$net getName]
  for {set index 0} {$index < $count} {incr index} {
    set buffer_name [format "clock_skew_%s_%d" [regsub -all {[^A-Za-z0-9]+} $name _] $index]
    # insert_buffer names the cell and net inside the gate's module and appends a number
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set net [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
    lappend skew_nets [[[[sta::sta_to_db_inst $buffer] findITerm A] getNet] getName]
  }
  puts [format "flow: clock gate %s delayed by %d buffers: %.3f ns of setup at its registers' inputs, %.3f ns on their outputs" \
    $name $count $worst $room_setup]
}
set hold_margin [flow_setting FLOW_HOLD_MARGIN 0.04]
# Buffer the register clock pins with a slow edge
# Sign-off bounds the slew at every register clock pin at the typical corner (150 ps). A leaf net of
# the register tree reached u_sequencer/lane_enable[1] over a long wire, at 154 ps typical and
# 0.223 ns slow, after the ECO stage of run 028. A clock pin above FLOW_ECO_CLOCK_SLEW at the slow
# corner gets a buffer of its own beside it. Pins without a clock arrival, such as those of the
# spare flip-flops, are left out.
foreach pin [slow_clock_pins $clock_slew_limit] {
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  lassign [[$db_pin getInst] getLocation] x y
  set buffer_name [format "clock_slew_%s" [regsub -all {[^A-Za-z0-9]+} [[$db_pin getInst] getName] _]]
  lappend skew_nets [$net getName]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pin \
    -buffer_name $buffer_name -net_name ${buffer_name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  lappend skew_nets [[[[sta::sta_to_db_inst $buffer] findITerm X] getNet] getName]
  puts [format "flow: clock pin %s at %.3f ns of slew gets a buffer of its own" [get_full_name $pin] \
    [get_property $pin slew_max_rise]]
}

# Repair the electrical limits without margins
# The resizer times the nets that it adds here without wires (EST-0027). With the earlier stages'
# slew margin it put an sg13g2_buf_1 on a sum register's path, which read -0.474 ns once routed
# (run 026), so only the limits that sign-off sees are repaired. Fanout is judged as sign-off
# judges it, with antenna diodes aside (hold_diode_fanout_nets in repair.tcl).
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_electrical_before.rpt
set diode_held [hold_diode_fanout_nets [flow_setting FLOW_MAX_FANOUT 8] $build/reports/eco_electrical_before.rpt]
repair_design
release_nets $diode_held
repair_reset_slew [flow_setting FLOW_RESET_MAX_SLEW 0.4]
repair_setup_without_chains $setup_margin
repair_hold $hold_margin [flow_setting FLOW_ECO_HOLD_SETUP_MARGIN 0.15] \
  [flow_setting FLOW_ECO_MEMORY_HOLD_MARGIN 0.05] 0.0

# Legalize with only new and resized cells free to move
# The router found no access to a pin of an unchanged cell between two abutting neighbours
# (DRT-1231 at u_lane1/_06999_/Y in run 024), whatever wires around it were removed. Every cell
# that an earlier attempt named is therefore free to move too, and it and the new and resized
# cells keep one site free on each side.
set blocked_names [dict create]
foreach name $blocked {
  dict set blocked_names [[find_printed_inst $name] getName] 1
}
set locked {}
set padded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $blocked_names $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
}
puts "flow: $padded cells free to move, padded by one site on each side"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of every net whose pins changed or moved, and of their neighbours
# The router cannot reach some pins beside a new cell through the old wires (DRT-1231, no access
# point), even on nets that were not touched, so every net of a cell within 5 um of a changed
# cell is routed again too.
set changed_boxes {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [ord::microns_to_dbu 5]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  dict lappend changed_boxes $row [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
# Fill cells are all removed above and are no change
dict for {name box} $before_boxes {
  if {[$block findInst $name] eq "NULL"} {
    lassign $box x0 y0 x1 y1
    dict lappend changed_boxes [expr {$y0 / $row_height}] [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] \
      [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  }
}
set changed_nets {}
foreach name [concat $delay_nets $skew_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed_nets $name $net
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set near 0
  foreach other_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $changed_boxes $other_row]} {
      continue
    }
    foreach area [dict get $changed_boxes $other_row] {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set near 1
        break
      }
    }
    if {$near} {
      break
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
# Route again the nets around every pin that an earlier attempt found without access
set blocked_reach [ord::microns_to_dbu 20]
foreach name [lsort -unique $blocked] {
  set blocked_inst [find_printed_inst $name]
  set area [$blocked_inst getBBox]
  set x0 [expr {[$area xMin] - $blocked_reach}]
  set y0 [expr {[$area yMin] - $blocked_reach}]
  set x1 [expr {[$area xMax] + $blocked_reach}]
  set y1 [expr {[$area yMax] + $blocked_reach}]
  set count 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed_nets [$net getName] $net
        incr count
      }
    }
  }
  puts "flow: routing again the nets of $count pins within 20 um of $name, whose pin had no access"
}

dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {$full_route} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$top_layer 0.15
  global_route -congestion_iterations 50 -allow_congestion -verbose
  puts "flow: every signal net routed again"
} else {
  puts "flow: [dict size $changed_nets] nets to route again"
  global_route -end_incremental
}

# Route the changed nets, repair antennas and fill
# Diodes put in ahead of detailed routing left a pin beside them without access (DRT-1231 at
# u_lane1/_06999_/Y in run 024, in every attempt), so antennas are repaired on the routed wires.
set_thread_count [flow_setting FLOW_ROUTE_THREADS 8]
# Stop at a pin without access, for another attempt
# The router can find no access to a pin beside the changed cells through wires that were kept
# (DRT-1231). Routing every net again in the same session left 24,210 violations that no
# iteration reduced (run 024), so the next attempt starts afresh with the nets around that pin
# destroyed as well.
if {[catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]} {
  puts "flow: detailed routing stopped ($message)"
  exit 3
}
# Rerouted long nets can break the antenna rule again, so the rounds go on up to four times.
set rounds 0
while {[check_antennas -report_file $build/reports/eco_antenna.rpt] && $rounds < 4} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  incr rounds
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v -remove_cells [list sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8]
extract_corners eco
source $eco_sdc
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
  puts [format "flow: eco end, %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_stage eco
