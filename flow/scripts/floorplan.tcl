# Floorplan

source flow/scripts/load.tcl

# Read the synthesized netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design rcs_top
read_sdc $sdc_file
set block [ord::get_db_block]
set db [ord::get_db]

# Split tie cells and drop synthesis buffers
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $tie_library/sg13g2_tiehi/L_HI
if {[flow_setting FLOW_REMOVE_ABC_BUFFERS 0]} {
  remove_buffers
}

# Sort the memories into rows
# Input buffer 0 and the first half of the lanes (rounded up) go north, the rest south, each row
# west to east.
set north {}
set south {}
set buffers {}
set lanes {}
set offsets {}
foreach inst [macro_insts] {
  set name [$inst getName]
  if {[regexp {u_ibuf(\d+)} $name -> index]} {
    dict set buffers $index $inst
  } elseif {[regexp {u_lane(\d+)} $name -> index]} {
    dict set lanes $index $inst
  } else {
    error "memory $name belongs to neither the ingress nor a lane"
  }
}
set lane_count [dict size $lanes]
foreach index [lsort -integer [dict keys $buffers]] {
  if {$index == 0} {
    lappend north [dict get $buffers $index]
  } else {
    lappend south [dict get $buffers $index]
  }
}
foreach index [lsort -integer [dict keys $lanes]] {
  if {$index < ($lane_count + 1) / 2} {
    lappend north [dict get $lanes $index]
  } else {
    lappend south [dict get $lanes $index]
  }
}
puts "flow: north row [lmap inst $north {$inst getName}]"
puts "flow: south row [lmap inst $south {$inst getName}]"

# Size the core
set master [$db findMaster $sram_master]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]
foreach lib [$db getLibs] {
  if {[set found [$lib findSite CoreSite]] ne "NULL"} {
    set site $found
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set pin_channel [flow_setting FLOW_PIN_CHANNEL 150]
set lane_channel [flow_setting FLOW_LANE_CHANNEL 40]
set halo [flow_setting FLOW_MACRO_HALO 10]

# Lay out each row from the west edge of the core, every memory on the site grid
set rows_width 0
foreach row {north south} {
  set x 0.0
  set gap $pin_channel
  foreach inst [set $row] {
    set x [expr {ceil($x / $site_width) * $site_width}]
    dict set offsets [$inst getName] $x
    set x [expr {$x + $macro_width}]
    set rows_width [expr {max($rows_width, ceil($x / $site_width) * $site_width)}]
    set x [expr {$x + $gap}]
    set gap $lane_channel
  }
}

# Count every flop at the area of its scan twin, which the scan stage puts in its place.
proc scan_area {inst} {
  set cell [$inst getMaster]
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_d} [$cell getName] sg13g2_sd]]
  if {$twin ne "NULL"} {
    set cell $twin
  }
  return [expr {[um [$cell getWidth]] * [um [$cell getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [scan_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [scan_area $inst]}]
  }
}

# Take the frozen core size
# Both sides snap to the site and row grid. The memory rows must fit in the width.
set core_width [expr {round([flow_setting FLOW_CORE_WIDTH] / $site_width) * $site_width}]
set core_height [expr {round([flow_setting FLOW_CORE_HEIGHT] / $row_height) * $row_height}]
if {$rows_width > $core_width} {
  error [format "memory rows need %.2f um, the core is %.2f um wide" $rows_width $core_width]
}
puts [format "flow: cells %.0f um2 with scan, memories %.0f um2, core %.2f x %.2f um, %.1f%% filled" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "flow: memory rows %.2f um wide, %.2f um free at the east end" $rows_width [expr {$core_width - $rows_width}]]

# Keep the core on the site and row grid, which lies on the Metal1 to Metal5 tracks.
set margin [flow_setting FLOW_CORE_MARGIN 10]
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Make routing tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# Place the memories
# North memories face south (R0) and south memories face north (MX), so every pin edge faces the logic.
foreach row {north south} orient {R0 MX} {
  if {$row eq "north"} {
    set y [expr {$core_y0 + floor(($core_y1 - $macro_height - $core_y0) / $row_height) * $row_height}]
  } else {
    set y $core_y0
  }
  foreach inst [set $row] {
    set x [expr {$core_x0 + [dict get $offsets [$inst getName]]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# Block the channels between lane memories
# A soft blockage keeps the placer's logic out and leaves room for repair buffers.
foreach row {north south} {
  set insts [set $row]
  for {set i 1} {$i < [llength $insts] - 1} {incr i} {
    set left [[lindex $insts $i] getBBox]
    set right [[lindex $insts [expr {$i + 1}]] getBBox]
    set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    $blockage setSoft
  }
}

# Place the pins
# Port groups go to the west and east edges of the logic band and to the pin channels of the north
# and south rows.
set north_box [[lindex $north 0] getBBox]
set north_next [[lindex $north 1] getBBox]
set south_box [[lindex $south 0] getBBox]
set south_next [[lindex $south 1] getBBox]
set band_y0 [expr {[um [$south_box yMax]] + $halo}]
set band_y1 [expr {[um [$north_box yMin]] - $halo}]
set sides [dict create \
  FLOW_PINS_NORTH "top:[expr {[um [$north_box xMax]] + $halo}]-[expr {[um [$north_next xMin]] - $halo}]" \
  FLOW_PINS_SOUTH "bottom:[expr {[um [$south_box xMax]] + $halo}]-[expr {[um [$south_next xMin]] - $halo}]" \
  FLOW_PINS_WEST "left:$band_y0-$band_y1" \
  FLOW_PINS_EAST "right:$band_y0-$band_y1"]
dict for {setting region} $sides {
  set names {}
  foreach pattern [flow_setting $setting] {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  puts "flow: [llength $names] pins on $region"
  set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers Metal3 -ver_layers Metal2

# Keep each lane's logic in a strip along its memory's pin edge
# The strip is deep enough to hold the lane's cells, with scan, at FLOW_LANE_DENSITY.
set density [flow_setting FLOW_LANE_DENSITY 0.6]
dict for {index inst} $lanes {
  set members {}
  set area 0.0
  foreach db_inst [$block getInsts] {
    set name [$db_inst getName]
    if {[regexp "(^|/)u_lane${index}/" $name] && ![[$db_inst getMaster] isBlock]} {
      lappend members $db_inst
      set area [expr {$area + [scan_area $db_inst]}]
    }
  }
  set box [$inst getBBox]
  set depth [expr {ceil($area / $density / [um [$box getDX]] / $row_height) * $row_height}]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[um [$box yMin]] - $halo}]
    set y0 [expr {$y1 - $depth}]
  } else {
    set y0 [expr {[um [$box yMax]] + $halo}]
    set y1 [expr {$y0 + $depth}]
  }
  set region [odb::dbRegion_create $block lane$index]
  odb::dbBox_create $region [$box xMin] [ord::microns_to_dbu $y0] [$box xMax] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region lane$index]
  foreach member $members {
    $group addInst $member
  }
  puts [format "flow: lane %d strip %.1f um deep, %d cells" $index $depth [llength $members]]
}

write_db $build/2_1_floorplan.odb
report_stage 2_1_floorplan
