#!/bin/sh
# Register fanout check
# To see it fail, run it on the placed database built from the RTL of commit ff8978e, where 44
# registers drive more than 16 pins (u_egress/stage_lane[0] drives 259):
#   scripts/fanout.tcl build/flow/3_place.odb
# Run it from the project root as scripts/fanout.tcl [DB] [placed]. On a database before scan
# stitching, give "placed", so that each scan flop counts the SCD pin that stitching will add and
# each register without a diode one antenna diode pin that routing may add (run 029's routed
# u_lane2/in_high[4] had 15 functional pins, SCD and a diode: 17); the report then goes to
# build/checks/fanout_placed.rpt. The shell runs the next line, and Tcl skips it as part of this
# comment. \
mkdir -p build/checks; timeout 900 env CHECK_ARGS="$*" openroad -exit -no_init -no_splash -threads 2 "$0"; status=$?; case $status in 0|2) ;; *) echo "fanout: FAIL (openroad stopped with status $status)" | tee -a build/checks/fanout$(test "$2" = placed && echo _placed).rpt;; esac; exit $status

set limit 16
set copy_limit 14
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set placed [expr {[lindex $arguments 1] eq "placed"}]
set report_file [expr {$placed ? "build/checks/fanout_placed.rpt" : "build/checks/fanout.rpt"}]
set report [open $report_file w]

# Print a line and keep it in the report
proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# Print the verdict and stop
proc verdict {failure} {
  if {$failure eq ""} {
    say "fanout: PASS"
    close $::report
    exit 0
  }
  say "fanout: FAIL ($failure)"
  close $::report
  exit 2
}

set db [lindex $arguments 0]
if {$db eq ""} {
  set db build/flow/final.odb
}
if {[llength $arguments] > 2 || ([llength $arguments] == 2 && !$placed)} {
  verdict "usage: scripts/fanout.tcl \[DB\] \[placed\]"
}
if {$placed} {
  say "fanout: database $db before stitching, limit $limit input pins per register with the SCD pin that stitching adds and one antenna diode pin that routing may add"
} else {
  say "fanout: database $db, limit $limit input pins per register"
}
foreach file [list $db constraints/rcs_top.sdc] {
  if {![file exists $file]} {
    verdict "$file not found"
  }
}

# Load the slow corner and the functional constraints
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_db $db
read_sdc constraints/rcs_top.sdc
set block [ord::get_db_block]

# Find the reset synchronizers
# The database keeps the module of every instance. A flat database is looked up in the
# synthesized netlist instead, whose module names carry the instance path.
set sync_prefixes {}
if {[llength [$block getModInsts]]} {
  foreach module_inst [$block getModInsts] {
    if {[regexp {^rcs_reset_sync\M} [[$module_inst getMaster] getName]]} {
      lappend sync_prefixes "[$module_inst getHierarchicalName]/"
    }
  }
} elseif {[file exists build/flow/1_synth.v]} {
  set netlist [open build/flow/1_synth.v]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^module\s+\\rcs_reset_sync\$rcs_top\.(\S+)} $line -> path]} {
      lappend sync_prefixes "[string map {. /} $path]/"
    }
  }
  close $netlist
}
if {![llength $sync_prefixes]} {
  verdict "no reset synchronizer found, so they cannot be left out"
}
say "reset synchronizers left out: [join $sync_prefixes { }]"

# Count the input pins behind an output, through buffers, delay cells and inverters
# The result is the list of all pins, scan pins and antenna diode pins.
proc count_loads {iterm} {
  set net [$iterm getNet]
  set counts {0 0 0}
  if {$net eq "NULL"} {
    return $counts
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_master [[$load getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [$load_master getName]]} {
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal]} {
          set counts [lmap total $counts more [count_loads $output] {expr {$total + $more}}]
        }
      }
      continue
    }
    lset counts 0 [expr {[lindex $counts 0] + 1}]
    if {[[$load getMTerm] getName] in {SCD SCE}} {
      lset counts 1 [expr {[lindex $counts 1] + 1}]
    }
    if {[regexp {^sg13g2_antenna} [$load_master getName]]} {
      lset counts 2 [expr {[lindex $counts 2] + 1}]
    }
  }
  return $counts
}

# Refuse a placed count on a stitched database, where SCD is counted already
if {$placed} {
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [set net [$scan_input getNet]] eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
        verdict "[$inst getName] has its SCD pin stitched, so $db is not a database before stitching"
      }
    }
  }
}

set registers [all_registers -clock core_clk -edge_triggered -cells]
set counts {}
set skipped 0
foreach register $registers {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set in_sync 0
  foreach prefix $sync_prefixes {
    if {[string first $prefix $name] == 0} {
      set in_sync 1
    }
  }
  if {$in_sync} {
    incr skipped
    continue
  }
  set total {0 0 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set total [lmap sum $total more [count_loads $iterm] {expr {$sum + $more}}]
    }
  }
  lassign $total pins scan_pins diode_pins

  # Add the SCD pin that stitching will connect, and keep a pin for an antenna diode of the router
  if {$placed && [$inst findITerm SCD] ne "NULL"} {
    incr pins
    incr scan_pins
  }
  if {$placed && $diode_pins == 0} {
    incr pins
    incr diode_pins
  }
  set functional [expr {$pins - $scan_pins - $diode_pins}]
  lappend counts [list $pins $scan_pins $diode_pins $functional [string map {\\ ""} $name] [$master getName]]
}
if {![llength $counts]} {
  verdict "no register clocked by core_clk in $db"
}
say "[llength $counts] registers on core_clk checked, $skipped reset synchronizer registers left out"

# List the largest
set counts [lsort -integer -decreasing -index 0 $counts]
set columns "(input pins, scan pins, diode pins, functional pins)"
say "largest fanouts $columns:"
foreach entry [lrange $counts 0 9] {
  lassign $entry pins scan_pins diode_pins functional name master
  say [format "  %4d %3d %3d %4d  %s (%s)" $pins $scan_pins $diode_pins $functional $name $master]
}

# Judge every register on all its pins
say "registers above $limit input pins:"
set over 0
foreach entry $counts {
  lassign $entry pins scan_pins diode_pins functional name master
  if {$pins > $limit} {
    incr over
    say [format "  %4d %3d %3d %4d  %s (%s)" $pins $scan_pins $diode_pins $functional $name $master]
  }
}
if {!$over} {
  say "  none"
}

# Judge each register copy on its functional pins
# A copy keeps two pins free, one for the SCD pin of stitching and one for an antenna diode of the
# router, so that a copy that passes here also passes once routed.
say "register copies $columns, at most $copy_limit functional pins:"
set copies_over 0
foreach entry [lsort -index 4 $counts] {
  lassign $entry pins scan_pins diode_pins functional name master
  if {[regexp {_copy} $name]} {
    set mark ""
    if {$functional > $copy_limit} {
      incr copies_over
      set mark "  over"
    }
    say [format "  %4d %3d %3d %4d  %s%s" $pins $scan_pins $diode_pins $functional $name $mark]
  }
}

set failures {}
if {$over} {
  lappend failures "$over registers drive more than $limit input pins"
}
if {$copies_over} {
  lappend failures "$copies_over register copies drive more than $copy_limit functional pins"
}
verdict [join $failures ", "]
