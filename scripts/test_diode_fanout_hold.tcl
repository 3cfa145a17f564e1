#!/bin/sh
# Test of the ECO stage's fanout hold (hold_diode_fanout_nets in flow/scripts/repair.tcl)
# A register drives three inverters and ten antenna diodes: 13 input pins against Liberty's fanout
# limit of 8, three of them functional. First, with no slew or capacitance miss in the report, the
# net must be held and repair_design must add no buffer. Then, with the register's output listed
# as a slew miss, the net must not be held and repair_design must split it. The netlist is written
# here, into build/checks. To see the test fail, run it with FLOW_TEST_NO_HOLD=1, which skips the
# hold: `make flow-check-diode-hold` runs it so and expects the failure.
# Run it from the project root as scripts/test_diode_fanout_hold.tcl. The shell runs the next line,
# and Tcl skips it as part of this comment. \
mkdir -p build/checks; exec timeout 300 openroad -exit -no_init -no_splash -threads 1 "$0"

set dir build/checks/diode_fanout_hold
file mkdir $dir
set file [open $dir/netlist.v w]
puts $file "// Written by scripts/test_diode_fanout_hold.tcl"
puts $file "module diode_fanout (input clk, input d, output \[2:0\] y);"
puts $file "  wire q;"
puts $file "  sg13g2_dfrbpq_1 r (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(q));"
for {set i 0} {$i < 3} {incr i} {
  puts $file "  sg13g2_inv_1 i$i (.A(q), .Y(y\[$i\]));"
}
for {set i 0} {$i < 10} {incr i} {
  puts $file "  sg13g2_antennanp a$i (.A(q));"
}
puts $file "endmodule"
close $file

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $dir/netlist.v
link_design diode_fanout
initialize_floorplan -die_area {0 0 100 100} -core_area {10 10 90 90} -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -skip_initial_place -density 0.3
detailed_placement
estimate_parasitics -placement
source flow/scripts/repair.tcl

set failures 0
proc buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# No slew or capacitance miss: held, no buffer
set report $dir/electrical_clean.rpt
report_check_types -max_slew -max_capacitance -violators > $report
if {[info exists ::env(FLOW_TEST_NO_HOLD)] && $::env(FLOW_TEST_NO_HOLD) eq "1"} {
  set held {}
} else {
  set held [hold_diode_fanout_nets 8 $report]
}
repair_design
release_nets $held
set count [buffers]
if {[llength $held] != 1 || $count != 0} {
  puts "diode fanout hold: FAIL, held [llength $held] nets (1 expected) and repair_design added $count buffers (0 expected)"
  incr failures
} else {
  puts "diode fanout hold: net held, no buffer added"
}

# The register's output over a slew limit: not held, split
set report $dir/electrical_slew_miss.rpt
set file [open $report w]
puts $file "r/Q                                  1.0000  2.0000 -1.0000 (VIOLATED)"
close $file
set held [hold_diode_fanout_nets 8 $report]
repair_design
release_nets $held
set count [buffers]
if {[llength $held] != 0 || $count == 0} {
  puts "diode fanout hold: FAIL, with a slew miss held [llength $held] nets (0 expected) and repair_design added $count buffers (some expected)"
  incr failures
} else {
  puts "diode fanout hold: with a slew miss the net is not held, repair_design added $count buffers"
}

if {$failures} {
  puts "diode fanout hold: FAIL"
  exit 1
}
puts "diode fanout hold: PASS"
