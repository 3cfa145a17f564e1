# Boundary timing of the block, flat or through its timing model

source scripts/handoff/common.tcl
set view [handoff_setting HANDOFF_VIEW]
set corner [handoff_setting HANDOFF_CORNER]
set sdc [handoff_setting HANDOFF_SDC]
set out [handoff_setting HANDOFF_OUT]
puts "port_timing: $view view at $corner, [file tail $sdc]"
set table [open $out.tmp w]

if {$view eq "flat"} {
  load_routed_corner [handoff_setting HANDOFF_DB] [handoff_setting HANDOFF_SPEF] $corner $sdc

  # Record the register that each clock's budgets count from
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set pin [get_pins $label]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $table [join [list reference $clock $label $late $early] \t]
    puts [format "port_timing: %s budgets count from %s at %.3f ns" $clock $label $late]
  }
} else {
  # Read the model for setup and its earliest-arrival twin for hold
  set model [handoff_setting HANDOFF_MODEL]
  set min_model [handoff_setting HANDOFF_MODEL_MIN]
  read_liberty -max $model
  read_liberty -min $min_model

  # Build a top level around the model with the same ports
  # The model lists VDD and VSS as plain inputs without arcs, so they stay unconnected.
  set cell [sta::find_liberty_cell rcs_top]
  set ports {}
  set declarations {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [get_property $port direction]
    if {[$port is_bus]} {
      regexp {^([^\[]+)(\[\d+:\d+\])$} [$port bus_name] -> name range
      lappend declarations "  $direction $range $name;"
    } elseif {[$port name] ni {VDD VSS}} {
      set name [$port name]
      lappend declarations "  $direction $name;"
    } else {
      continue
    }
    lappend ports $name
  }
  $iterator finish
  set connections {}
  foreach name $ports {
    lappend connections ".$name\($name\)"
  }
  set wrapper [file rootname $out]_top.v
  set file [open $wrapper w]
  puts $file "module rcs_top_boundary ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file "  rcs_top u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design rcs_top_boundary

  # Shift every port delay by the flat reference register's arrival
  # The budgets count from a register near the mean clock arrival, which the model has no register
  # for. An input then arrives later and an output is required later by that register's arrival in
  # the flat session, so input delays grow by it and output delays shrink by it.
  set reference_file [handoff_setting HANDOFF_REFERENCE]
  set reference [open $reference_file]
  while {[gets $reference line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      lassign $fields - clock - late early
      set ::reference_arrival($clock,max) $late
      set ::reference_arrival($clock,min) $early
    }
  }
  close $reference
  if {![array size ::reference_arrival]} {
    error "no reference arrival in $reference_file"
  }
  proc shifted_delay {clock side delay sign} {
    set name [sta::get_name $clock]
    set arrival [expr {$side eq "min" ? $::reference_arrival($name,min) : $::reference_arrival($name,max)}]
    return [expr {$delay + $sign * [sta::time_ui_sta $arrival]}]
  }
  rename ::sta::set_input_delay_cmd ::sta::model_input_delay_cmd
  rename ::sta::set_output_delay_cmd ::sta::model_output_delay_cmd
  proc ::sta::set_input_delay_cmd {pin edge clock clock_edge reference source network side add delay} {
    ::sta::model_input_delay_cmd $pin $edge $clock $clock_edge $reference $source $network $side $add \
      [shifted_delay $clock $side $delay 1]
  }
  proc ::sta::set_output_delay_cmd {pin edge clock clock_edge reference source network side add delay} {
    ::sta::model_output_delay_cmd $pin $edge $clock $clock_edge $reference $source $network $side $add \
      [shifted_delay $clock $side $delay -1]
  }
  sta::set_recovery_removal_checks_enabled 1
  read_sdc $sdc

  # Propagate the clocks
  # With an ideal clock, OpenSTA takes the model's clock tree delay out of its arcs, as it would
  # for registers in a flat netlist. Propagated, the arcs stand as written.
  set_propagated_clock [all_clocks]
}

# Write the worst setup and hold slack of every port with a budget
# A port that reaches no check, or only under an exception without a port delay (the raw resets
# in func), has no path with a start or end clock and is written as none.
proc port_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set clock_property startpoint_clock
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set clock_property endpoint_clock
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {[get_property $path $clock_property] in {"" NULL} || ![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}
set timed 0
set ports [get_ports *]
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || [sta::is_clock_src [sta::find_pin $name]]} {
    continue
  }
  set setup [port_slack $port max]
  set hold [port_slack $port min]
  if {$setup ne "none" || $hold ne "none"} {
    incr timed
  }
  puts $table [join [list port $name $direction $setup $hold] \t]
}
close $table
file rename -force $out.tmp $out
puts "port_timing: $timed of [llength $ports] ports have a budget, wrote $out"
