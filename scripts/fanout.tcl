#!/bin/sh
# Register fanout check
# To see it fail, run it on the placed database built from the RTL of commit ff8978e, where 44
# registers drive more than 16 pins (u_egress/stage_lane[0] drives 259):
#   scripts/fanout.tcl build/flow/3_place.odb
# Run it from the project root as scripts/fanout.tcl [DB]. The shell runs the next line, and Tcl
# skips it as part of this comment. \
mkdir -p build/checks; timeout 900 env CHECK_ARGS="$*" openroad -exit -no_init -no_splash -threads 2 "$0"; status=$?; case $status in 0|2) ;; *) echo "fanout: FAIL (openroad stopped with status $status)" | tee -a build/checks/fanout.rpt;; esac; exit $status

set report_file build/checks/fanout.rpt
set limit 16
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

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set db [lindex $arguments 0]
if {$db eq ""} {
  set db build/flow/final.odb
}
say "fanout: database $db, limit $limit input pins per register"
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
proc count_loads {iterm} {
  set net [$iterm getNet]
  set pins 0
  set scan_pins 0
  if {$net eq "NULL"} {
    return [list 0 0]
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load_inst getMaster] getName]]} {
      foreach output [$load_inst getITerms] {
        if {[$output isOutputSignal]} {
          lassign [count_loads $output] more more_scan
          incr pins $more
          incr scan_pins $more_scan
        }
      }
    } else {
      incr pins
      if {[[$load getMTerm] getName] in {SCD SCE}} {
        incr scan_pins
      }
    }
  }
  return [list $pins $scan_pins]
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
  set pins 0
  set scan_pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [count_loads $iterm] more more_scan
      incr pins $more
      incr scan_pins $more_scan
    }
  }
  lappend counts [list $pins $scan_pins $name [$master getName]]
}
if {![llength $counts]} {
  verdict "no register clocked by core_clk in $db"
}
say "[llength $counts] registers on core_clk checked, $skipped reset synchronizer registers left out"

# List the largest and judge
set counts [lsort -integer -decreasing -index 0 $counts]
say "largest fanouts (input pins, of which scan pins):"
foreach entry [lrange $counts 0 9] {
  lassign $entry pins scan_pins name master
  say [format "  %4d %3d  %s (%s)" $pins $scan_pins [string map {\\ ""} $name] $master]
}
set over 0
foreach entry $counts {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
if {$over} {
  verdict "$over registers drive more than $limit input pins"
}
verdict ""
