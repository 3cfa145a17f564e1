# Spare cells

source flow/scripts/load.tcl
load_stage 3_place
set block [ord::get_db_block]
set db [ord::get_db]

# Count the placed cells
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    incr placed
  }
}

# Choose the mix of each group
# The mix builds a small state machine or a compare. The flops are scan flops behind a spare clock
# gate of their own, so that a change can give them a clock enable.
set mix {
  nand2 sg13g2_nand2_1 20
  nor2 sg13g2_nor2_1 20
  inv sg13g2_inv_1 16
  and2 sg13g2_and2_1 10
  or2 sg13g2_or2_1 10
  xor2 sg13g2_xor2_1 10
  mux2 sg13g2_mux2_1 10
  flop sg13g2_sdfrbpq_1 10
}
set units [flow_setting FLOW_SPARE_UNITS {u_lane* u_cordic u_sequencer u_regs}]
set percent [flow_setting FLOW_SPARE_PERCENT 1]
set mix_size 1
foreach {kind cell count} $mix {
  incr mix_size $count
}

# Find the units by instance name
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![regexp {^([^/]+)/} [$inst getName] -> top]} {
    continue
  }
  foreach pattern $units {
    if {[string match $pattern $top]} {
      set box [$inst getBBox]
      dict lappend unit_cells $top [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
foreach pattern $units {
  if {![llength [dict filter $unit_cells key $pattern]]} {
    error "no unit matches $pattern"
  }
}
set group_count [dict size $unit_cells]
set scale [expr {$percent / 100.0 * $placed / $group_count / $mix_size}]
puts [format "flow: %d placed cells, %d spare groups, mix scaled by %.2f" $placed $group_count $scale]

# Collect the memory halos and the soft blockages
set halo [ord::microns_to_dbu [flow_setting FLOW_MACRO_HALO 10]]
set keep_outs {}
foreach macro [macro_insts] {
  set box [$macro getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Test a spot against the core and the keep-outs
proc free_spot {x y width} {
  set core $::core
  if {$x < [$core xMin] || $x + $width > [$core xMax] || $y < [$core yMin] || $y + $::row_height > [$core yMax]} {
    return 0
  }
  foreach box $::keep_outs {
    lassign $box x_min y_min x_max y_max
    if {$x + $width > $x_min && $x < $x_max && $y + $::row_height > $y_min && $y < $y_max} {
      return 0
    }
  }
  return 1
}

# Add a cell in the orientation of its row
proc add_cell {name master_name x y} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create $::block $name]
}

# Tie the open inputs of a cell to a tie cell of its own
proc tie_inputs {inst tie_name master_name pin x y} {
  set net [add_net ${tie_name}_net]
  set tie [add_cell $tie_name $master_name $x $y]
  [$tie findITerm $pin] connect $net
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
  }
  return $tie
}

set fixed {}
set flops {}
set spares 0
set ties 0

dict for {unit cells} $unit_cells {
  set group [string map {u_ ""} $unit]

  # Take the centre at the unit cell nearest its median point
  set middle [expr {[llength $cells] / 2}]
  set median_x [lindex [lsort -integer [lmap cell $cells {lindex $cell 0}]] $middle]
  set median_y [lindex [lsort -integer [lmap cell $cells {lindex $cell 1}]] $middle]
  set best_distance inf
  foreach cell $cells {
    lassign $cell x y
    set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set centre_x $x
      set centre_y $y
    }
  }

  # List the spares, the clock gate first
  set cells [list [list clock_gate sg13g2_slgcp_1]]
  foreach {kind cell count} $mix {
    set number [expr {max(1, round($count * $scale))}]
    for {set index 0} {$index < $number} {incr index} {
      lappend cells [list ${kind}_$index $cell]
    }
  }

  # Spread them over a square block about the centre
  # Each spare and its tie take a third of the row length that they span, so the legalizer
  # moves the unit's own cells only a little.
  set width 0
  foreach cell $cells {
    incr width [expr {[[$db findMaster [lindex $cell 1]] getWidth] + [[$db findMaster sg13g2_tielo] getWidth]}]
  }
  set span [expr {3 * $width}]
  set rows [expr {max(1, int(sqrt(double($span) * $row_height) / $row_height))}]
  set row_length [expr {$span / $rows + 1}]
  set centre_row [expr {[$core yMin] + (($centre_y - [$core yMin]) / $row_height) * $row_height}]
  set row 0
  set x [expr {$centre_x - $row_length / 2}]
  set regions {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {$centre_x >= [$box xMin] && $centre_x <= [$box xMax] && $centre_y >= [$box yMin] && $centre_y <= [$box yMax]} {
      lappend regions $region
    }
  }

  set gated_clock [add_net spare_${group}_gclk]
  set added {}
  foreach cell $cells {
    lassign $cell kind master_name
    set name spare_${group}_$kind
    set cell_width [[$db findMaster $master_name] getWidth]
    set tie_width [[$db findMaster sg13g2_tielo] getWidth]
    while 1 {
      set offset [expr {($row + 1) / 2 * ($row % 2 ? 1 : -1)}]
      set y [expr {$centre_row + $offset * $row_height}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      if {$x > $centre_x + $row_length / 2} {
        if {[incr row] > 200} {
          error "no room for the spares of $unit"
        }
        set x [expr {$centre_x - $row_length / 2}]
        continue
      }
      if {[dict exists $row_orient $y] && [free_spot $x $y [expr {$cell_width + 2 * $tie_width}]]} {
        break
      }
      incr x [expr {$site_width * 4}]
    }
    set inst [add_cell $name $master_name $x $y]
    lappend added $inst
    incr spares
    set tie_x [expr {$x + $cell_width}]

    # Tie the inputs
    # A flop's reset is tied high, and its data and scan pins low. Every input of the clock gate,
    # CLK included, is tied low, so it is closed in every mode and no sink of the tree: on
    # core_clk the tree builder put its CLK 4.2 to 4.5 ns late behind delay buffers that toggled
    # at every edge (4.36 mW at the modem's rate), and with SCE on scan_en it missed hold in
    # capture (run 027). A metal-only change joins CLK to the nearest clock net. The flops stay off
    # the chains, because their gated clock is constant, so on a chain they would leave the next
    # flop's scan input unconstrained in every mode.
    if {$kind eq "clock_gate"} {
      [$inst findITerm GCLK] connect $gated_clock
      set tie [tie_inputs $inst ${name}_low sg13g2_tielo L_LO $tie_x $y]
      if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        [$inst findITerm CLK] connect [[$tie findITerm L_LO] getNet]
      }
      lappend added $tie
      lappend fixed $tie
      incr ties
    } elseif {$master_name eq "sg13g2_sdfrbpq_1"} {
      [$inst findITerm CLK] connect $gated_clock
      set net [add_net ${name}_high_net]
      set high [add_cell ${name}_high sg13g2_tiehi $tie_x $y]
      [$high findITerm L_HI] connect $net
      [$inst findITerm RESET_B] connect $net
      set net [add_net ${name}_low_net]
      set low [add_cell ${name}_low sg13g2_tielo [expr {$tie_x + $tie_width}] $y]
      [$low findITerm L_LO] connect $net
      foreach pin {D SCD SCE} {
        [$inst findITerm $pin] connect $net
      }
      lappend added $high $low
      lappend fixed $high $low
      lappend flops $inst
      incr ties 2
    } else {
      set tie [tie_inputs $inst ${name}_low sg13g2_tielo L_LO $tie_x $y]
      lappend added $tie
      lappend fixed $inst $tie
      incr ties
    }
    set x [expr {$tie_x + 2 * $tie_width + 2 * ($cell_width + 2 * $tie_width)}]
  }
  foreach region $regions {
    foreach group_object [$region getGroups] {
      foreach inst $added {
        $group_object addInst $inst
      }
    }
  }
  puts [format "flow: spare group %s of %d cells at (%.1f, %.1f) um, %d rows" $group \
    [llength $cells] [um $centre_x] [um $centre_y] [expr {$row + 1}]]
}
puts "flow: $spares spare cells, [llength $flops] of them scan flops, $ties tie cells"

# Legalize and connect the supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Hold the spare logic and ties
# The flops and clock gates stay free, because the tree builder reconnects their clock pins and
# stops on a dont_touch instance (ODB-0370). global_connect skips dont_touch instances, so it
# runs first.
set_dont_touch [get_cells [lmap inst $fixed {$inst getName}]]
estimate_parasitics -placement

write_db $build/3_1_spares.odb
report_stage 3_1_spares
