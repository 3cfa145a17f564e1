# Global placement and repair

source flow/scripts/load.tcl
load_stage 2_4_pdn

# Set routing layers and cells
# Signals stay on Metal2 to Metal5, and the congestion estimate holds back 30% of each layer.
set top_layer [flow_setting FLOW_MAX_ROUTING_LAYER Metal5]
set_routing_layers -signal Metal2-$top_layer
set_global_routing_layer_adjustment Metal2-$top_layer 0.3
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Pin the read-data registers
# Each register that A_DOUT drives directly goes into one of the two rows just outside its memory's
# halo, under its own pin, so that the accumulate loop starts at the memory edge. The registers
# stay fixed through global placement, repair and legalization.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu [flow_setting FLOW_MACRO_HALO 10]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set pinned {}
foreach macro [macro_insts] {
  set box [$macro getBBox]
  set loads {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [is_flop [$load getInst]]} {
        lappend loads [list [[$iterm getBBox] xCenter] [$load getInst]]
      }
    }
  }
  if {[$macro getOrient] eq "R0"} {
    set first_row [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $row_height - 1) * $row_height}]
    set step [expr {-$row_height}]
  } else {
    set first_row [expr {[$core yMin] + (([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    set step $row_height
  }
  set next_free [list [$core xMin] [$core xMin]]
  set index 0
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load pin_x register
    set lane [expr {$index % 2}]
    set width [[$register getMaster] getWidth]
    set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set x [expr {max($x, [lindex $next_free $lane])}]
    set y [expr {$first_row + $lane * $step}]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        $register setOrient [$row getOrient]
        break
      }
    }
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lset next_free $lane [expr {$x + $width}]
    lappend pinned $register
    incr index
  }
}
puts "flow: [llength $pinned] read-data registers pinned at their memories"

# Place globally
# The timing-driven rebuffering stops on the synchronized reset nets (RSZ-2008, wire step options
# empty), so they stay untouched until repair_design buffers them after placement.
set held_nets [reset_nets]
puts "flow: [llength $held_nets] reset nets held during global placement"
foreach net $held_nets {
  $net setDoNotTouch 1
}
set density [flow_setting FLOW_PLACE_DENSITY 0.62]
global_placement -timing_driven -routability_driven -density $density
foreach net $held_nets {
  $net setDoNotTouch 0
}
estimate_parasitics -placement
report_stage 3_place_global

# Repair electrical limits and setup at the slow corner
set setup_margin [flow_setting FLOW_SETUP_MARGIN 0.05]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Legalize, then repair once more
# Legalizing after the first repair moves buffers of the long reset trees, so their recovery paths
# and some lane adders get slower. A second round on the legal placement recovers them.
detailed_placement
estimate_parasitics -placement
report_stage 3_place_legal
repair_design
# Size and swap only: rebuffering here strung chains of 45 buffers on CORDIC paths.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose

# Release the read-data registers
# They stay fixed through both legalizations, because the legalizer moved lane1's
# drain_rd_data[63] 55 um from its memory pin once the register copies of release 1.2 were placed.
foreach register $pinned {
  $register setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement

write_db $build/3_place.odb
report_stage 3_place
report_checks -path_delay max -corner slow -group_path_count 10 -format summary > $build/reports/3_place_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $build/reports/3_place_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_place_electrical.rpt
