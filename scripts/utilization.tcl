#!/bin/sh
# Core utilization check
# To see it fail, run it on the floorplan database, which still has the smaller plain flops (49.3%
# when this was written):
#   scripts/utilization.tcl build/flow/2_1_floorplan.odb
# Run it from the project root as scripts/utilization.tcl [DB]. The shell runs the next line, and
# Tcl skips it as part of this comment. \
mkdir -p build/checks; timeout 600 env CHECK_ARGS="$*" openroad -exit -no_init -no_splash -threads 2 "$0"; status=$?; case $status in 0|2) ;; *) echo "utilization: FAIL (openroad stopped with status $status)" | tee -a build/checks/utilization.rpt;; esac; exit $status

set report_file build/checks/utilization.rpt
set target 53.0
set low 50.0
set high 56.0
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
    say "utilization: PASS"
    close $::report
    exit 0
  }
  say "utilization: FAIL ($failure)"
  close $::report
  exit 2
}

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set db [lindex $arguments 0]
if {$db eq ""} {
  set db build/flow/final.odb
}
say "utilization: database $db"
if {![file exists $db]} {
  verdict "database $db not found"
}
read_db $db
set block [ord::get_db_block]
if {$block eq "NULL"} {
  verdict "no block in $db"
}

# Sum the cell and macro areas
# Fill, decap and tap cells only occupy free space, so they are left out.
set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller] || [string match *WELLTAP [$master getType]] || [string match ENDCAP* [$master getType]] ||
            [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    incr skipped
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

# Measure the outlines
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
if {$core_width <= 0 || $core_height <= 0} {
  verdict "the core area of $db is empty"
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

say [format "die   %9.2f x %8.2f um, aspect ratio (height/width) %.3f" $die_width $die_height [expr {$die_height / $die_width}]]
say [format "core  %9.2f x %8.2f um at (%.2f, %.2f), aspect ratio %.3f, %.0f um2" $core_width $core_height \
       [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] [expr {$core_height / $core_width}] $core_area]
say [format "cells  %6d  %10.0f um2 (%d fill, decap and tap cells left out)" $cell_count $cell_area $skipped]
say [format "macros %6d  %10.0f um2" $macro_count $macro_area]
say [format "utilization %.2f%% (target %.0f%%, limits %.0f to %.0f%%)" $utilization $target $low $high]

if {$cell_count == 0} {
  verdict "no standard cell in $db"
}
if {$utilization < $low || $utilization > $high} {
  verdict [format "utilization %.2f%% outside %.0f to %.0f%%" $utilization $low $high]
}
verdict ""
