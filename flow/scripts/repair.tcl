# Setup repair without buffer chains
#
# repair_timing strings chains of single-fanout rebuffer* cells on some paths and then fails on
# them: after the tree, 131 such cells stood on the CORDIC's output stage, and a path from a stage
# register crossed 25 of them in a row (2.6 ns). After each setup repair every chain of three or
# more rebuffer* cells that each drive only the next is removed, and setup is repaired again by
# sizing and swapping alone.

# Names of the cells in chains of at least min_length rebuffer* buffers that each drive one input
proc rebuffer_chains {{min_length 3}} {
  set next [dict create]
  set has_previous [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "*rebuffer*" [$inst getName]] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    dict set next [$inst getName] ""
    if {[llength $loads] == 1} {
      set load [lindex $loads 0]
      if {[string match "*rebuffer*" [$load getName]] && [string match "sg13g2_buf_*" [[$load getMaster] getName]]} {
        dict set next [$inst getName] [$load getName]
        dict set has_previous [$load getName] 1
      }
    }
  }
  set names {}
  dict for {name following} $next {
    if {[dict exists $has_previous $name]} {
      continue
    }
    # walk the chain from its head
    set chain [list $name]
    set current $name
    while {[dict exists $next $current] && [dict get $next $current] ne ""} {
      set current [dict get $next $current]
      lappend chain $current
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
    }
  }
  return $names
}

proc repair_setup_without_chains {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  set names [rebuffer_chains]
  if {[llength $names] > 0} {
    puts "flow: removing [llength $names] rebuffer cells in chains of three or more"
    remove_buffers {*}$names
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering
  } else {
    puts "flow: no rebuffer chains"
  }
}

# Delay the raw reset inside each reset synchronizer
# In the test modes the raw reset is timed against the test clock at the synchronizer's flops and
# at its bypass gate. The functional repair never sees those paths (test_mode is 0 there), and in
# shift and capture the removal checks from the reset ports missed by up to 0.033 ns at the fast
# corner (runs 013 and 017). One delay cell goes in front of every pin inside the synchronizer that
# the raw reset reaches, so the paths that leave through the synchronizer's flops keep their timing.
proc delay_reset_synchronizers {cell} {
  set block [ord::get_db_block]
  set count 0
  foreach path [synchronizer_paths {^rcs_reset_sync\M}] {
    set raw_nets [dict create]
    foreach inst [$block getInsts] {
      if {[string first "$path/" [$inst getName]] == 0 && [is_flop $inst]} {
        set net [[$inst findITerm RESET_B] getNet]
        dict set raw_nets [$net getName] $net
      }
    }
    set total 0
    dict for {net_name net} $raw_nets {
      set pins {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string first "$path/" [$inst getName]] == 0 && [$iterm isInputSignal]} {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
      set name "reset_sync_delay_$count"
      insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins [get_pins $pins] \
        -buffer_name $name -net_name "${name}_net"
      puts "flow: $name in front of $pins"
      incr count
      incr total [llength $pins]
    }
    # expect both flops and the bypass gate
    if {$total != 3} {
      puts "flow: ERROR expected three raw reset pins in $path, found $total"
      exit 1
    }
  }
}

# Read an uncertainty of core_clk from the SDC
proc sdc_clock_uncertainty {kind} {
  set sdc [open $::sdc_file]
  set text [read $sdc]
  close $sdc
  if {![regexp [format {set_clock_uncertainty -%s ([0-9.]+) \[get_clocks core_clk\]} $kind] $text -> value]} {
    error "no $kind uncertainty of core_clk in $::sdc_file"
  }
  return $value
}

# Hold repair with a wider margin at the memory inputs
#
# The memories need about 0.41 ns of hold at their inputs at the fast corner, against short paths
# from the lane and ingress registers. Between the flow's estimate and sign-off their slack fell by
# up to 0.14 ns (runs 013, 017, 019 and 020), where the flops' hold moved by a few ps, so sign-off
# missed or met it by chance. During hold repair the memory clock pins carry a larger hold
# uncertainty, which OpenSTA uses in place of the clock's own, so those paths get their delay
# cells with margin_extra more than the rest. The clock's value is taken from the SDC.
#
# The same pins carry loop_margin more setup uncertainty while hold is repaired. A lane's write
# data is also the end of its accumulate loop, and the resizer puts a delay cell only where the
# setup slack of the pin, less the setup margin, exceeds the cell's delay. With the extra
# uncertainty it keeps its cells off the loop's pins and delays the short branches further back,
# where the loop does not pass (run 026).
proc repair_hold {hold_margin setup_margin margin_extra loop_margin} {
  set pins {}
  foreach inst [macro_insts] {
    lappend pins {*}[get_pins [$inst getName]/A_CLK]
  }
  set_clock_uncertainty -hold [expr {[sdc_clock_uncertainty hold] + $margin_extra}] $pins
  set_clock_uncertainty -setup [expr {[sdc_clock_uncertainty setup] + $loop_margin}] $pins
  puts [format "flow: hold repair with %.3f ns more hold and %.3f ns more setup at %d memory clock pins" \
    $margin_extra $loop_margin [llength $pins]]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  unset_clock_uncertainty -hold $pins
  unset_clock_uncertainty -setup $pins
}

# Size up the reset trees
#
# The synchronized resets reach thousands of flops through trees that repair_design keeps within
# Liberty's slew limit, partly with sg13g2_buf_1 chains. Sign-off read slews up to 1.4 ns there,
# and a recovery check at a lane came within 0.005 ns (run 024). Every buffer and inverter of the
# trees whose loads see more than max_slew is sized up one step a pass, until none is left.
proc reset_tree_drivers {} {
  set drivers {}
  set pending [reset_nets]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set source [$net getFirstOutput]
    if {$source ne "NULL"} {
      lappend drivers [$source getInst]
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $drivers]
}

proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

proc repair_reset_slew {max_slew} {
  set sizes {1 2 4 8 16}
  set resized 0
  for {set pass 0} {$pass < 5} {incr pass} {
    set changed 0
    foreach inst [reset_tree_drivers] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(sg13g2_(buf|inv))_(\d+)$} $master -> family kind size]} {
        continue
      }
      set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
      if {$next eq "" || [worst_load_slew $inst] <= $max_slew} {
        continue
      }
      replace_cell [get_cells [$inst getName]] ${family}_$next
      incr changed
    }
    incr resized $changed
    if {$changed == 0} {
      break
    }
  }
  set worst 0.0
  set drivers [reset_tree_drivers]
  foreach inst $drivers {
    set worst [expr {max($worst, [worst_load_slew $inst])}]
  }
  puts [format "flow: reset trees, %d drivers, %d size steps, worst load slew %.3f ns (limit %.3f)" \
    [llength $drivers] $resized $worst $max_slew]
}

# Setup margin of the balanced pipeline stages
#
# Every lane multiplier stage and CORDIC stage must stay within 95% of the period on sign-off's
# parasitics. The CORDIC's first stage met the period in runs 018 and 019 with the same RTL, yet
# filled 99.7% and 88.9% of it: its register stood 232 to 299 um from the weak gate that drives it,
# a distance that the placer chooses and repair ignores while the path has slack. During setup
# repair the clock pins of these stage registers carry a larger setup uncertainty, which OpenSTA uses
# in place of the clock's own, so repair works each stage down to the bound with margin_extra to
# spare. The names are those that the stage balance check times.
proc stage_clock_pins {} {
  set pins {}
  foreach cell [all_registers -clock core_clk -edge_triggered -cells] {
    set name [get_full_name $cell]
    if {[regexp {^u_lane\d+/(cs_sum|cs_carry|product(_i|_q)?)\[} $name]
        || [regexp {^u_cordic/(g_stage\[\d+\]\.g_register\.q|[xyz]_last|busy)\[} $name]
        || [regexp {^u_cordic/out_(valid|angle|cos|sin|tag)\M} $name]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return $pins
}

proc repair_setup_stages {setup_margin margin_extra} {
  set base [sdc_clock_uncertainty setup]
  set pins [stage_clock_pins]
  if {[llength $pins] == 0} {
    error "no stage registers found"
  }
  set_clock_uncertainty -setup [expr {$base + $margin_extra}] $pins
  puts [format "flow: setup repair with %.3f ns more at %d stage registers" $margin_extra [llength $pins]]
  repair_setup_without_chains $setup_margin
  unset_clock_uncertainty -setup $pins
}

# Clock gates whose registers take memory read data
#
# The memories run on the free tree, while the registers that take their read data can sit behind a
# clock gate whose branch the tree builder clocks earlier. A memory's read leaves it 6.8 ns after
# its clock at the slow corner, so a gated branch clocked 0.4 ns early costs the read path that
# much. The tree builder ignores set_clock_latency on pins, so such a gate gets sg13g2_buf_8 clock
# buffers after its output, one at a time, until the earliest of its registers takes its clock at
# least the offset after the latest of its memories.

# Find the clock gate that drives a net through clock buffers
proc clock_gate_of_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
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

# Registers whose D input a memory's read data reaches through logic alone
proc memory_read_registers {memory} {
  set registers [dict create]
  set pending {}
  foreach iterm [$memory getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[is_flop $inst]} {
        if {[[$load getMTerm] getName] eq "D"} {
          dict set registers [$inst getName] 1
        }
        continue
      }
      if {[$master isBlock] || [regexp {lgcp|^sg13g2_dl} [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict keys $registers]
}

# Map each such gate to its read data registers and their memories
# A gate that clocks the memory too, as in the lanes, moves both and is left out.
proc memory_read_gates {} {
  set gates [dict create]
  foreach memory [macro_insts] {
    set memory_gate [clock_gate_of_net [[$memory findITerm A_CLK] getNet]]
    foreach name [memory_read_registers $memory] {
      set inst [[ord::get_db_block] findInst $name]
      set gate [clock_gate_of_net [[$inst findITerm CLK] getNet]]
      if {$gate ne "" && $gate ne $memory_gate} {
        dict set gates [$gate getName] registers $name 1
        dict set gates [$gate getName] memories [$memory getName] 1
      }
    }
  }
  return $gates
}

# Read the timing of one gate's registers at the slow corner
# The memory's arrival is the late one that launches its read, and the registers' is the early
# one that captures it, as the setup check pairs them.
proc memory_read_timing {registers memories hold_margin hold_setup_margin} {
  set memory_arrival -1e9
  foreach name $memories {
    set memory_arrival [expr {max($memory_arrival, [get_property [get_pins $name/A_CLK] arrival_max_rise])}]
  }
  set data_pins {}
  set inputs {}
  set outputs {}
  foreach name $registers {
    lappend data_pins [get_pins $name/D]
    lappend inputs {*}[get_pins -of_objects [get_cells $name] -filter "direction == input && name != CLK"]
    lappend outputs {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
  }
  set register_arrival 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -to $data_pins -endpoint_path_count 1 \
      -group_path_count [llength $data_pins]] {
    set register_arrival [expr {min($register_arrival, [$path target_clk_delay] * 1e9)}]
  }

  # Check that hold repair can delay every input that misses hold
  # A delay cell takes about twice as long at the slow corner as at the fast one.
  set input_setup 1e9
  set input_hold 1e9
  set hold_room 1
  foreach pin $inputs {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      continue
    }
    set input_setup [expr {min($input_setup, $setup)}]
    set input_hold [expr {min($input_hold, $hold)}]
    if {$hold < $hold_margin && $setup < $hold_setup_margin + 2.0 * ($hold_margin - $hold)} {
      set hold_room 0
    }
  }
  set output_setup 1e9
  foreach pin $outputs {
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup]} {
      set output_setup [expr {min($output_setup, $setup)}]
    }
  }
  return [dict create memory $memory_arrival register $register_arrival input_setup $input_setup \
    input_hold $input_hold output_setup $output_setup hold_room $hold_room]
}

proc delay_memory_read_gates {offset setup_margin hold_margin hold_setup_margin report_file} {
  set block [ord::get_db_block]
  set most_buffers 12
  set report [open $report_file w]
  puts $report "Clock gates whose registers take memory read data, slow corner, times in ns"
  puts $report [format "Registers' clock at least %.3f ns after the memory's" $offset]
  puts $report ""
  puts $report [format "%-44s %9s %7s %7s %7s %7s %9s %9s %9s %9s  %s" gate registers memory clock \
    clock buffers setup_in setup_in setup_out hold_in stop]
  puts $report [format "%-44s %9s %7s %7s %7s %7s %9s %9s %9s %9s" "" "" clock before after "" before after after after]
  set gates [memory_read_gates]
  if {[dict size $gates] == 0} {
    close $report
    error "no clock gate found whose registers take memory read data"
  }
  dict for {name info} $gates {
    set registers [dict keys [dict get $info registers]]
    set memories [dict keys [dict get $info memories]]
    set gate [$block findInst $name]
    lassign [$gate getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set net [[$gate findITerm GCLK] getNet]
    set first [memory_read_timing $registers $memories $hold_margin $hold_setup_margin]
    set timing $first
    set count 0
    set reason "offset reached"

    # Add one buffer at a time and keep it only where the registers can take it
    while {[dict get $timing register] < [dict get $timing memory] + $offset} {
      if {$count == $most_buffers} {
        set reason "buffer limit"
        break
      }
      set buffer_name [format "clock_read_%s_%d" [regsub -all {[^A-Za-z0-9]+} $name _] $count]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net -location $location]
      set trial [memory_read_timing $registers $memories $hold_margin $hold_setup_margin]
      if {[dict get $trial output_setup] < $setup_margin} {
        set reason "setup of their outputs"
      } elseif {![dict get $trial hold_room]} {
        set reason "hold into them"
      } elseif {[dict get $trial register] <= [dict get $timing register]} {
        set reason "no later arrival"
      } else {
        set net [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
        set timing $trial
        incr count
        continue
      }
      remove_buffers [get_full_name $buffer]
      break
    }

    puts $report [format "%-44s %9d %7.3f %7.3f %7.3f %7d %9.3f %9.3f %9.3f %9.3f  %s" $name [llength $registers] \
      [dict get $timing memory] [dict get $first register] [dict get $timing register] $count \
      [dict get $first input_setup] [dict get $timing input_setup] [dict get $timing output_setup] [dict get $timing input_hold] $reason]
    puts [format "flow: clock gate %s, %d read data registers: %d buffers, clock %+.3f ns against the memory before and %+.3f after (%s)" \
      $name [llength $registers] $count [expr {[dict get $first register] - [dict get $timing memory]}] \
      [expr {[dict get $timing register] - [dict get $timing memory]}] $reason]
  }
  close $report
}

# Hold from repair_design the nets that exceed Liberty's fanout limit only through antenna diodes
# Liberty's default_max_fanout of 8 counts every input pin, and each sg13g2_antennanp pin is one
# (default_fanout_load 1) though it loads the net with about 1 fF. Sign-off's electrical check sets
# antenna diodes aside. In run 031 global routing's antenna repair left nine diodes on the net of
# u_cordic/out_cos[5], which has three functional loads; the ECO stage's repair_design split it with
# two buffers, rerouting added five diodes, and the register drove 18 input pins against the
# fanout bound of 16. A net is held (do-not-touch) only where its functional loads are within the
# limit and none of its pins is over a slew or capacitance limit in the report given. Returns the
# held nets, for release_nets.
proc hold_diode_fanout_nets {limit electrical_report} {
  set flagged [dict create]
  set file [open $electrical_report]
  foreach line [split [read $file] "\n"] {
    set first [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$first ne ""} {
      dict set flagged [string map {\\ {}} $first] 1
    }
  }
  close $file
  set held {}
  set diodes_seen 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set functional 0
    set diodes 0
    set over 0
    foreach iterm [$net getITerms] {
      if {[dict exists $flagged "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
        set over 1
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      } else {
        incr functional
      }
    }
    incr diodes_seen $diodes
    if {$functional <= $limit && $functional + $diodes > $limit && !$over} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "flow: [llength $held] nets above the fanout limit of $limit only through antenna diodes held from repair_design ($diodes_seen diode pins in all)"
  return $held
}

proc release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
