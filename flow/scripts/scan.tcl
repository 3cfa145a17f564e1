# Scan flop replacement

source flow/scripts/load.tcl
load_stage 2_1_floorplan

# Replace flops by their scan twins
# The first stage of each synchronizer stays off the chains, so it keeps its plain flop. This must
# run before the power grid exists, because scan_replace fails on IHP once the grid is built.
set first_stages [synchronizer_first_stages]
puts "flow: [llength $first_stages] synchronizer first stages kept"
foreach inst $first_stages {
  $inst setDoNotTouch 1
}
scan_replace
foreach inst $first_stages {
  $inst setDoNotTouch 0
}

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_flop $inst]} {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr scan
    } else {
      incr plain
    }
  }
}
puts "flow: $scan scan flops, $plain plain flops"

write_db $build/2_2_scan.odb
report_stage 2_2_scan
