# Scan chain stitching

source flow/scripts/load.tcl
source flow/scripts/repair.tcl
load_stage 3_1_spares
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Release the lane regions
# The strips held each lane's logic in front of its memory through global placement. From here on
# they would only push every added buffer out of its strip, up to 300 um from its loads, because
# the detailed placer keeps cells of no group out of a region.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Leave scan_en free
# The functional constraints hold scan_en at 0, which would leave its new net unbuffered and the
# shift paths without hold repair.
unset_case_analysis [get_ports scan_en]

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Sort the scan flops by clock
# Spare flops (spare_*) stay off the chains, with their scan pins tied (specification, Clocks,
# resets and modes).
set flops [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked by '$clock'"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
foreach clock {core_clk fab_clk} {
  puts "flow: [llength [dict get $flops $clock]] scan flops on $clock"
}

# Split the core_clk flops into seven strips of equal count, west to east
set core_flops [lsort -integer -index 0 [dict get $flops core_clk]]
set core_chains 7
set groups {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend groups [lrange $core_flops $first $last]
}
lappend groups [dict get $flops fab_clk]

# Order each chain nearest-neighbour, starting at the flop nearest its scan_in pin
proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest_neighbour {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign $item x y
    lappend order [lindex $item 2]
  }
  return $order
}

# Keep the chain ends off late-clocked registers
# In the functional mode scan_in is timed into a chain's first flop and scan_out from its last, so
# both count among the port registers whose clock arrivals sign-off holds within 0.5 ns of their
# mean. The clock gates whose registers take memory read data get clock buffers after the tree
# (repair.tcl, delay_memory_read_gates), which puts every register behind them 0.5 to 1 ns late.
# No chain starts or ends on one of those registers.
set late_gates [dict keys [memory_read_gates]]
if {[llength $late_gates] == 0} {
  error "no clock gate found whose registers take memory read data"
}
proc is_late {inst} {
  set gate [clock_gate_of_net [[$inst findITerm CLK] getNet]]
  return [expr {$gate ne "" && [$gate getName] in $::late_gates}]
}
set late_count 0
foreach group $groups {
  foreach item $group {
    incr late_count [is_late [lindex $item 2]]
  }
}
puts "flow: [llength $late_gates] clock gates of memory read data ([join [lsort $late_gates] {, }]), $late_count scan flops behind them"

# Start at the free flop nearest scan_in, then order nearest-neighbour, and end on the last free flop
proc chain_order {items x y} {
  set free {}
  foreach item $items {
    if {![is_late [lindex $item 2]]} {
      lappend free $item
    }
  }
  if {[llength $free] < 2} {
    error "a chain has fewer than two flops outside the late clock gates"
  }
  set head_item [lindex $free 0]
  foreach item $free {
    if {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y) <
        abs([lindex $head_item 0] - $x) + abs([lindex $head_item 1] - $y)} {
      set head_item $item
    }
  }
  set head [lindex $head_item 2]
  set rest {}
  foreach item $items {
    if {[lindex $item 2] ne $head} {
      lappend rest $item
    }
  }
  set order [concat [list $head] [nearest_neighbour $rest [lindex $head_item 0] [lindex $head_item 1]]]
  for {set index [expr {[llength $order] - 1}]} {[is_late [lindex $order $index]]} {incr index -1} {}
  set tail [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $tail]]
}
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [port_centre "scan_in\[$chain\]"] x y
  set order [chain_order [lindex $groups $chain] $x $y]
  if {[is_late [lindex $order 0]] || [is_late [lindex $order end]]} {
    error "chain $chain starts or ends behind a memory read clock gate"
  }
  lappend chains $order
}

# Buffer the ports
# Every port that switches gets a buffer. The scan ports are held out here and get theirs while
# the chains are stitched, because scan_in has no load yet and scan_out is tied low.
set scan_nets {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_nets [[$block findBTerm "scan_in\[$chain\]"] getNet] [[$block findBTerm "scan_out\[$chain\]"] getNet]
}
foreach net $scan_nets {
  $net setDoNotTouch 1
}
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach net $scan_nets {
  $net setDoNotTouch 0
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
proc add_buffer {name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Stitch each chain: scan_in, then Q to SCD from flop to flop, then scan_out
set scan_en [[$block findBTerm scan_en] getNet]
set loads [$scan_en getITerms]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
    set scan_en [[$port_buffer findITerm X] getNet]
  }
}
puts "flow: scan enable on net [$scan_en getName]"
set listing [open $build/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $chains $chain]
  lassign [port_centre "scan_in\[$chain\]"] x y
  set net [new_net "scan_in_buffered_$chain"]
  add_buffer "scan_in_buffer_$chain" [[$block findBTerm "scan_in\[$chain\]"] getNet] $net $x $y
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_en
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [new_net "[$inst getName]_scan_q"]
      $q connect $net
    }
  }

  # Replace the tie cell at scan_out by a buffer from the last flop
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  lassign [port_centre "scan_out\[$chain\]"] x y
  add_buffer "scan_out_buffer_$chain" $net $port_net $x $y

  set clock [expr {$chain < $core_chains ? "core_clk" : "fab_clk"}]
  puts $listing "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
  puts [format "flow: chain %d on %s, %d flops, first %s, last %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $listing
foreach net $scan_nets {
  puts "flow: port net [$net getName] has [llength [$net getITerms]] pins"
}

# Buffer scan_en and the long chain wires, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/3_2_scan_stitch.odb
report_stage 3_2_scan_stitch
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_2_scan_stitch_electrical.rpt
