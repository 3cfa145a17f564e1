# Floorplan and scan check

source flow/scripts/load.tcl
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}

read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu [flow_setting FLOW_MACRO_HALO 10]]
set macros [macro_insts]
puts "check: [$block getName] from $::env(FLOW_CHECK_DB), [llength $macros] memories"

# Utilization near the target
set target [flow_setting FLOW_UTILIZATION 53]
set tolerance [flow_setting FLOW_UTILIZATION_TOLERANCE 3]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - $target) > $tolerance} {
  fail [format "utilization %.1f%% is not within %s points of %s%%" $utilization $tolerance $target]
} else {
  pass [format "utilization %.1f%% (target %s%%)" $utilization $target]
}

# Outline at the frozen figures
# The die is held to the outline fixed at the RTL freeze, and to 2:1 within 3%.
set frozen_width 2676.48
set frozen_height 1338.12
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {abs($die_width - $frozen_width) > 0.005 || abs($die_height - $frozen_height) > 0.005} {
  fail [format "die %.2f x %.2f um, frozen outline %.2f x %.2f um" $die_width $die_height $frozen_width $frozen_height]
} else {
  pass [format "die %.2f x %.2f um (%.0f um2), the frozen outline" $die_width $die_height [expr {$die_width * $die_height}]]
}
if {abs($aspect - 2.0) > 0.06} {
  fail [format "aspect ratio %.3f:1 is not within 3%% of 2:1" $aspect]
} else {
  pass [format "aspect ratio %.3f:1" $aspect]
}

# Memory orientation and pin edges
# A memory in the upper half must be R0 with its pins on its lower edge, and one in the lower
# half MX with its pins on its upper edge, so that both face the logic band.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set pin_edges {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set north [expr {[$box yMin] > $middle}]
  set expected [expr {$north ? "R0" : "MX"}]
  if {[$inst getOrient] ne $expected} {
    fail "memory $name is [$inst getOrient], expected $expected"
  }
  set pins_low 0
  set pins_high 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [ord::microns_to_dbu 1]} {
      incr pins_low
    } elseif {[$box yMax] - [$pin yMax] < [ord::microns_to_dbu 1]} {
      incr pins_high
    }
  }
  set facing [expr {$pins_low > $pins_high ? "south" : "north"}]
  if {$facing ne [expr {$north ? "south" : "north"}]} {
    fail "memory $name has its pins facing $facing, away from the logic"
  } else {
    pass "memory $name is [$inst getOrient] with its pins facing $facing"
  }
  dict set pin_edges $name [expr {$facing eq "south" ? [$box yMin] : [$box yMax]}]
}

# Keep-outs: no cell inside a memory's halo, no logic in the channels between lane memories
set intruders 0
set channel_logic 0
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend blockages $blockage
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
  foreach blockage $blockages {
    set keep [$blockage getBBox]
    if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] &&
        [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax] &&
        ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      incr channel_logic
    }
  }
}
if {$intruders == 0} {
  pass "no cell within [flow_setting FLOW_MACRO_HALO 10] um of a memory"
}
set lane_gaps 0
foreach inst $macros {
  foreach other $macros {
    set left [$inst getBBox]
    set right [$other getBBox]
    if {$inst eq $other || [$left yMin] != [$right yMin] || [$right xMin] <= [$left xMax] ||
        ![regexp {u_lane} [$inst getName]] || ![regexp {u_lane} [$other getName]]} {
      continue
    }
    incr lane_gaps
    set covered 0
    foreach blockage $blockages {
      set keep [$blockage getBBox]
      if {[$keep xMin] <= [$left xMax] && [$keep xMax] >= [$right xMin]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "channel between [$inst getName] and [$other getName] has no soft blockage"
    }
  }
}
if {$channel_logic} {
  fail "$channel_logic logic cells lie in the lane channels"
} else {
  pass "$lane_gaps lane channels blocked, no logic in them"
}

# Lane strips and read-data registers
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set outside 0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  if {$outside} {
    fail "$outside of $members cells of [$region getName] lie outside its strip"
  } else {
    pass "$members cells of [$region getName] inside its strip"
  }
}
set far 0
set registers 0
set reach [ord::microns_to_dbu 50]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[$load isInputSignal] && [is_flop $register]} {
        incr registers
        set cell [$register getBBox]
        set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - [$pin xCenter]) + abs(([$cell yMin] + [$cell yMax]) / 2 - [$pin yCenter])}]
        if {$distance > $reach} {
          incr far
        }
      }
    }
  }
}
if {$registers == 0} {
  fail "no register reads a memory directly"
} elseif {$far} {
  fail "$far of $registers read-data registers lie more than 50 um from their memory pin"
} else {
  pass "$registers read-data registers within 50 um of their memory pin"
}

# Pin sides per interface
set spans [dict create]
set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
foreach side {NORTH SOUTH WEST EAST} {
  set misplaced 0
  set count 0
  foreach pattern [flow_setting FLOW_PINS_$side] {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr count
      set box [$bterm getBBox]
      switch $side {
        NORTH {set ok [expr {[$box yMax] == [$die yMax]}]}
        SOUTH {set ok [expr {[$box yMin] == [$die yMin]}]}
        WEST {set ok [expr {[$box xMin] == [$die xMin]}]}
        EAST {set ok [expr {[$box xMax] == [$die xMax]}]}
      }
      # North and south pins must come out in a channel between memories
      if {$ok && $side in {NORTH SOUTH}} {
        foreach inst $macros {
          set keep [$inst getBBox]
          if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax]} {
            set ok 0
          }
        }
      }
      if {$ok && $side in {WEST EAST}} {
        foreach inst $macros {
          set keep [$inst getBBox]
          if {[$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
            set ok 0
          }
        }
      }
      if {!$ok} {
        incr misplaced
        if {$misplaced <= 5} {
          fail "pin [$bterm getName] is not on the [string tolower $side] edge beside the logic"
        }
      }
    }
  }
  if {$count == 0} {
    fail "no pin matches FLOW_PINS_$side"
  } elseif {!$misplaced} {
    pass "$count pins on the [string tolower $side] edge"
  }
}

# Metal5 VDD strap near each pin edge
set reach [ord::microns_to_dbu [flow_setting FLOW_PIN_EDGE_STRAP 38.8]]
set vdd [$block findNet VDD]
foreach inst $macros {
  set box [$inst getBBox]
  set edge [dict get $pin_edges [$inst getName]]
  set nearest ""
  foreach swire [$vdd getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5" || [$wire getDX] < [$wire getDY]} {
        continue
      }
      set middle_y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {[$wire xMax] < [$box xMin] || [$wire xMin] > [$box xMax] || $middle_y < [$box yMin] || $middle_y > [$box yMax]} {
        continue
      }
      set distance [expr {abs($middle_y - $edge)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq "" || $nearest > $reach} {
    fail "memory [$inst getName] has no Metal5 VDD strap within [um $reach] um of its pin edge"
  } else {
    pass [format "memory %s has a Metal5 VDD strap %.2f um from its pin edge" [$inst getName] [um $nearest]]
  }
}

# Routing layers
# Signal pins stay on Metal1 to Metal5, and grid wires on Metal1, Metal5 and TopMetal1.
set top_routing [flow_setting FLOW_MAX_ROUTING_LAYER Metal5]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
if {[[$tech findLayer $top_routing] getRoutingLevel] > $top_level} {
  fail "FLOW_MAX_ROUTING_LAYER is $top_routing, above Metal5"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
set grid_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict incr grid_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set stray [lsearch -all -inline -not -regexp [dict keys $grid_layers] {^(Metal1|Metal5|TopMetal1)$}]
if {[llength $stray]} {
  fail "grid wires on [join $stray {, }]"
} else {
  pass "grid wires on [join [lsort [dict keys $grid_layers]] {, }]"
}
if {$high_pins} {
  fail "$high_pins signal pins lie above Metal5"
} else {
  pass "signal pins on Metal1 to Metal5, routing limit $top_routing"
}

# Scan flops
# Every flop but the first stage of a synchronizer and the spare flops (spare_*) must be a scan
# flop (specification, Clocks, resets and modes).
set first_stages [synchronizer_first_stages]
set plain {}
set scan 0
set spares 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan
  } elseif {$inst ni $first_stages} {
    lappend plain [$inst getName]
  }
}
if {$scan == 0} {
  fail "no scan flop in the design"
} elseif {[llength $plain]} {
  fail "[llength $plain] flops without scan, such as [lindex $plain 0]"
} else {
  pass "$scan scan flops, [llength $first_stages] synchronizer first stages kept plain, $spares spare flops left out"
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
