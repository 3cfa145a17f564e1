#!/bin/sh
# Worst path into a stage, hop by hop
# Run it from the project root as scripts/stage_path.tcl DB SPEF [PINS], where PINS is a pin pattern
# (default the D pins of the CORDIC's first stage register). It prints each cell's delay and each
# hop's Manhattan length, then the sums of cell and wire delay. The shell runs the next line, and
# Tcl skips it as part of this comment. \
timeout 1800 env PATH_ARGS="$*" openroad -exit -no_init -no_splash -threads 2 "$0"; exit $?

lassign $::env(PATH_ARGS) db spef pins
if {$pins eq ""} {
  set pins {u_cordic/g_stage[0]*/D}
}
foreach file [list $db $spef] {
  if {$file eq "" || ![file exists $file]} {
    puts "stage_path: FAIL ($file not found)"
    exit 1
  }
}

# Load the slow corner, the functional constraints and the parasitics
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_db $db
read_sdc constraints/rcs_top.sdc
read_spef $spef
set_propagated_clock [all_clocks]

# Walk the worst path
set endpoints [get_pins $pins]
if {[llength $endpoints] == 0} {
  puts "stage_path: FAIL (no pin matches $pins)"
  exit 1
}
set path [lindex [find_timing_paths -to $endpoints -path_delay max] 0]
set cell 0.0
set wire 0.0
set length 0.0
set levels 0
set last_time ""
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set time [get_property $point arrival]
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  if {$last_time ne ""} {
    set delay [expr {$time - $last_time}]
    if {[$pin is_driver]} {
      set cell [expr {$cell + $delay}]
      incr levels
      puts [format "  %-64s cell %.3f ns at %.0f %.0f" [get_full_name $pin] $delay $x $y]
    } else {
      set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
      set wire [expr {$wire + $delay}]
      set length [expr {$length + $hop}]
      puts [format "  %-64s wire %.3f ns, hop %.0f um" [get_full_name $pin] $delay $hop]
    }
  }
  set last_time $time
  set last_x $x
  set last_y $y
}
puts [format "stage_path: %s to %s, slack %.3f ns" [get_full_name [get_property $path startpoint]] \
  [get_full_name [get_property $path endpoint]] [get_property $path slack]]
puts [format "stage_path: cell delay %.3f ns over %d cells, wire delay %.3f ns, %.0f um of hops" \
  $cell $levels $wire $length]
