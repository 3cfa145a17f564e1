#!/bin/sh
# Hold delay cells against setup
# To see it fail, run it on the routed database of release 1.0 with sign-off's parasitics of it,
# where two hold cells sit on a lane's accumulate path that misses setup by 0.641 ns:
#   scripts/check_hold_cells.tcl build/flow/final.odb build/signoff/eco_parasitics/parasitics/slow_1p08V_125C.spef
# Run it from the project root as scripts/check_hold_cells.tcl [DB [SPEF]]. The shell runs the next
# line, and Tcl skips it as part of this comment. \
mkdir -p build/checks; timeout 1800 env CHECK_ARGS="$*" openroad -exit -no_init -no_splash -threads 2 "$0"; status=$?; case $status in 0|2) ;; *) echo "hold_cells: FAIL (openroad stopped with status $status)" | tee -a build/checks/hold_cells.rpt;; esac; exit $status

set report_file build/checks/hold_cells.rpt
set least_setup 0.10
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
    say "hold_cells: PASS"
    close $::report
    exit 0
  }
  say "hold_cells: FAIL ($failure)"
  close $::report
  exit 2
}

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
lassign $arguments db spef
if {$db eq ""} {
  set db build/flow/final.odb
}
if {$spef eq ""} {
  set spef build/signoff/rcs_top/parasitics/slow_1p08V_125C.spef
}
say "hold_cells: database $db, parasitics $spef, least setup slack $least_setup ns"
foreach file [list $db $spef constraints/rcs_top.sdc] {
  if {![file exists $file]} {
    verdict "$file not found"
  }
}

# Load the slow corner as sign-off times it
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_db $db
set ::clock_tree_built 1
source constraints/rcs_top.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]

# Find the hold cells
# The resizer names every cell of its hold repair hold<N>, and the flow's own delay cells are
# sg13g2_dlygate cells. An ECO may turn a hold cell into a plain buffer, which still counts.
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {(^|/)hold\d+$} $name] || [string match sg13g2_dlygate* $master]} {
    lappend cells [list $name $master]
  }
}
if {![llength $cells]} {
  verdict "no hold cell in $db"
}
say "[llength $cells] hold cells"

# Time the worst setup path through each
set rows {}
foreach entry $cells {
  lassign $entry name master
  set output ""
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  if {$output eq ""} {
    verdict "$name has no output pin"
  }
  set slack [get_property $output slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    set slack 1e9
  }
  set endpoint ""
  set path [lindex [find_timing_paths -path_delay max -through $output] 0]
  if {$path ne ""} {
    set endpoint [get_full_name [get_property $path endpoint]]
  }
  lappend rows [list $slack $name $master $endpoint]
}

# List them, worst first, and judge
set rows [lsort -real -index 0 $rows]
say [format "%10s  %-40s %-24s %s" "setup ns" "cell" "master" "endpoint"]
set below 0
foreach row $rows {
  lassign $row slack name master endpoint
  set mark ""
  if {$slack < $least_setup} {
    set mark "  BELOW"
    incr below
  }
  set shown unconstrained
  if {$slack < 1e9} {
    set shown [format %.3f $slack]
  }
  say [format "%10s  %-40s %-24s %s%s" $shown [string map {\\ ""} $name] $master [string map {\\ ""} $endpoint] $mark]
}
if {$below} {
  verdict "$below hold cells on paths below $least_setup ns of setup slack"
}
verdict ""
