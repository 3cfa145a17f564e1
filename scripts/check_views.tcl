#!/bin/sh
# Hand-off views against the routed block
# To see it fail, give it a view with one setup arc 50 ps off or a LEF with one pin moved 10 um:
#   scripts/check_views.tcl --fault arc
#   scripts/check_views.tcl --fault pin
# Run it from the project root as scripts/check_views.tcl [--db DB] [--spef DIR] [--views DIR]
# [--corners A,B] [--modes A,B] [--fault arc|pin]. The shell runs the next line, and Tcl skips it
# as part of this comment. \
mkdir -p build/checks; timeout 5400 env CHECK_ARGS="$*" openroad -exit -no_init -no_splash -threads 1 "$0"; status=$?; case $status in 0|2) ;; *) echo "check_views: FAIL (openroad stopped with status $status)" | tee -a build/checks/views.rpt;; esac; exit $status

set report_file build/checks/views.rpt
set work build/checks/views
# Both sides run on the same timer, corner and parasitics, so only the models' load tables and pin
# slews set them apart (about 1 ps). An edited arc or a lost clock tree delay moves a port by far more.
set tolerance 0.005
file mkdir $work
set report [open $report_file w]

# Print a line and keep it in the report
proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# Keep a line in the report only
proc note {line} {
  puts $::report $line
  flush $::report
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Print the verdict and stop
proc verdict {failures} {
  if {![llength $failures]} {
    say "check_views: PASS"
    close $::report
    exit 0
  }
  say "check_views: FAIL ([join $failures {; }])"
  close $::report
  exit 2
}

set options [dict create --db build/flow/final.odb --spef build/signoff/rcs_top/parasitics \
  --views build/handoff --corners slow_1p08V_125C,fast_1p32V_m40C --modes func,shift,capture --fault ""]
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
while {[llength $arguments]} {
  set arguments [lassign $arguments option value]
  if {![dict exists $options $option]} {
    verdict [list "unknown option $option"]
  }
  dict set options $option $value
}
set db [dict get $options --db]
set spef [dict get $options --spef]
set views [dict get $options --views]
set corners [split [dict get $options --corners] ,]
set modes [split [dict get $options --modes] ,]
set fault [dict get $options --fault]
if {$fault ni {"" arc pin}} {
  verdict [list "unknown fault $fault"]
}
say "check_views: database $db, parasitics $spef, views $views"
say [format "check_views: boundary slack through the models must match flat timing within %.0f ps" [expr {$tolerance * 1000}]]
set failures {}
foreach file [list $db $views/rcs_top.lef constraints/rcs_top.sdc] {
  if {![file exists $file]} {
    verdict [list "$file not found"]
  }
}

# Strip the SDC of each mode as the views were written
# Both sides are timed without drivers and without derating, because the models leave them out.
file mkdir $work/sdc
foreach source [glob constraints/*.sdc] {
  set file [open $source]
  set lines {}
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
      lappend lines $line
    }
  }
  close $file
  set file [open $work/sdc/[file tail $source] w]
  puts -nonewline $file [join $lines \n]
  close $file
}
set mode_sdc [dict create func rcs_top.sdc shift rcs_top_shift.sdc capture rcs_top_capture.sdc]

# Plant the requested fault in a copy of a view
proc copy_with_fault {source target kind} {
  set file [open $source]
  set lines [split [read $file] \n]
  close $file
  set pin ""
  set type ""
  set done 0
  set result {}
  foreach line $lines {
    if {$kind eq "arc"} {
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
      if {!$done && $pin eq "s_axis_tvalid" && $type eq "setup_rising"
          && [regexp {^(\s*values\(")([-0-9.]+)("\).*)$} $line -> head value tail]} {
        set line "$head[format %.5f [expr {$value + 0.05}]]$tail"
        set done 1
      }
    } else {
      regexp {^\s*PIN\s+(\S+)} $line -> pin
      if {!$done && $pin eq "s_axis_tvalid"
          && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        set line "$head$x0 [expr {$y0 + 10.0}] $x1 [expr {$y1 + 10.0}]$tail"
        set done 1
      }
    }
    lappend result $line
  }
  if {!$done} {
    error "no place found for the $kind fault in $source"
  }
  set file [open $target w]
  puts -nonewline $file [join $result \n]
  close $file
}

# Run one timing session and say where its log is
proc run_session {tool log settings} {
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set command [list $tool -exit -no_init -no_splash -threads 4 scripts/handoff/port_timing.tcl]
  if {[catch {exec {*}$command >& $log}]} {
    return 0
  }
  return 1
}

proc read_ports {path} {
  set ports {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "port"} {
      dict set ports [lindex $fields 1] [lrange $fields 2 4]
    }
  }
  close $file
  return $ports
}

proc slack_text {value} {
  if {$value eq "none"} {
    return -
  }
  return [format %.3f $value]
}

# Compare boundary timing at each corner and mode
set corner_keys {}
foreach corner $corners {
  foreach mode $modes {
    set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
    set model $views/lib/rcs_top_$corner$suffix.lib
    set min_model $views/lib/rcs_top_$corner${suffix}_min.lib
    set sdc $work/sdc/[dict get $mode_sdc $mode]
    set tag ${corner}_$mode
    foreach file [list $model $min_model $spef/$corner.spef] {
      if {![file exists $file]} {
        lappend failures "$file not found"
      }
    }
    if {![file exists $model] || ![file exists $min_model] || ![file exists $spef/$corner.spef]} {
      continue
    }
    if {$fault eq "arc" && $corner eq [lindex $corners 0] && $mode eq [lindex $modes 0]} {
      copy_with_fault $model $work/fault_arc.lib arc
      set model $work/fault_arc.lib
      say "check_views: fault planted, s_axis_tvalid setup arc 50 ps longer in [file tail $model]"
    }

    say "check_views: $corner, $mode mode, flat timing of the routed netlist"
    set settings [list HANDOFF_VIEW flat HANDOFF_CORNER $corner HANDOFF_SDC $sdc HANDOFF_DB $db \
      HANDOFF_SPEF $spef HANDOFF_OUT $work/${tag}_flat.tsv]
    if {![run_session openroad $work/${tag}_flat.log $settings]} {
      lappend failures "flat timing at $tag stopped, see $work/${tag}_flat.log"
      continue
    }
    say "check_views: $corner, $mode mode, timing through [file tail $model]"
    set settings [list HANDOFF_VIEW model HANDOFF_CORNER $corner HANDOFF_SDC $sdc HANDOFF_MODEL $model \
      HANDOFF_MODEL_MIN $min_model HANDOFF_REFERENCE $work/${tag}_flat.tsv HANDOFF_OUT $work/${tag}_model.tsv]
    if {![run_session sta $work/${tag}_model.log $settings]} {
      lappend failures "model timing at $tag stopped, see $work/${tag}_model.log"
      continue
    }

    # Compare port by port and sum up by interface
    set flat [read_ports $work/${tag}_flat.tsv]
    set through [read_ports $work/${tag}_model.tsv]
    set groups {}
    set compared 0
    set off {}
    note "\nports at $corner, $mode mode (slack in ns, flat and through the model)"
    note [format "%-20s %-6s %8s %8s %8s %8s" port dir setup model hold model]
    foreach name [lsort -dictionary [dict keys $flat]] {
      lassign [dict get $flat $name] direction setup hold
      if {![dict exists $through $name]} {
        lappend off "$name missing from the model"
        continue
      }
      lassign [dict get $through $name] - model_setup model_hold
      note [format "%-20s %-6s %8s %8s %8s %8s" $name $direction [slack_text $setup] [slack_text $model_setup] \
        [slack_text $hold] [slack_text $model_hold]]
      set group "[regsub {\[\d+\]$} $name {}] $direction"
      if {![dict exists $groups $group]} {
        dict set groups $group {count 0 setup none model_setup none hold none model_hold none difference 0.0}
      }
      set counted 0
      foreach {side value model_value} [list setup $setup $model_setup hold $hold $model_hold] {
        if {$value eq "none" && $model_value eq "none"} {
          continue
        }
        if {$value eq "none" || $model_value eq "none"} {
          lappend off "$name $side [slack_text $value] flat, [slack_text $model_value] model"
          continue
        }
        set counted 1
        set difference [expr {abs($model_value - $value)}]
        if {$difference > $tolerance} {
          lappend off [format "%s %s %.3f flat, %.3f model" $name $side $value $model_value]
        }
        set entry [dict get $groups $group]
        foreach {key new} [list $side $value model_$side $model_value] {
          if {[dict get $entry $key] eq "none" || $new < [dict get $entry $key]} {
            dict set entry $key $new
          }
        }
        dict set entry difference [expr {max([dict get $entry difference], $difference)}]
        dict set groups $group $entry
      }
      if {$counted} {
        incr compared
        dict set groups $group count [expr {[dict get $groups $group count] + 1}]
      }
    }

    say "\n$corner, $mode mode: worst slack per interface (ns)"
    say [format "  %-16s %-6s %5s %8s %8s %8s %8s %8s" port dir count setup model hold model "diff ps"]
    dict for {group entry} $groups {
      if {[dict get $entry count] == 0} {
        continue
      }
      lassign $group name direction
      say [format "  %-16s %-6s %5d %8s %8s %8s %8s %8.1f" $name $direction [dict get $entry count] \
        [slack_text [dict get $entry setup]] [slack_text [dict get $entry model_setup]] \
        [slack_text [dict get $entry hold]] [slack_text [dict get $entry model_hold]] \
        [expr {1000 * [dict get $entry difference]}]]
    }
    set unbudgeted {}
    dict for {group entry} $groups {
      if {[dict get $entry count] == 0} {
        lappend unbudgeted [lindex $group 0]
      }
    }
    if {[llength $unbudgeted]} {
      say "  no budget in this mode, so not compared: [join $unbudgeted {, }]"
    }
    say "  $compared ports compared, [llength $off] off"
    foreach line [lrange $off 0 9] {
      say "    $line"
    }
    if {[llength $off]} {
      lappend failures "[llength $off] ports off at $corner in $mode mode"
    }
    if {$compared == 0} {
      lappend failures "no port compared at $corner in $mode mode"
    }
  }
}

# Read the abstract back beside the database
set lef $views/rcs_top.lef
if {$fault eq "pin"} {
  copy_with_fault $lef $work/fault_pin.lef pin
  set lef $work/fault_pin.lef
  say "check_views: fault planted, s_axis_tvalid moved 10 um in [file tail $lef]"
}
say "\ncheck_views: abstract [file tail $lef] against the database"
read_db $db
read_lef -library $lef
set block [ord::get_db_block]
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster rcs_top]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  lappend failures "no macro rcs_top in $lef"
  verdict $failures
}
set die [$block getDieArea]
set lef_problems {}

# Compare the outline
set size [format "%.3f x %.3f um" [microns [$master getWidth]] [microns [$master getHeight]]]
set die_size [format "%.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
if {$size ne $die_size || [$die xMin] != 0 || [$die yMin] != 0} {
  lappend lef_problems "size $size, die $die_size"
}

proc um_box {layer x0 y0 x1 y1} {
  return [format "%s %.3f %.3f %.3f %.3f" $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

# Compare every pin, its direction and its shapes
set sides [dict create]
set layers [dict create]
set power_shapes 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend lef_problems "$name missing"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend lef_problems "$name is [$mterm getIoType] in the LEF, [$bterm getIoType] in the database"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [um_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set written {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend written [um_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $expected] ne [lsort $written]} {
    lappend lef_problems "$name shapes differ: [lindex [lsort $written] 0] in the LEF, [lindex [lsort $expected] 0] in the database"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $written {
      if {[lindex $shape 0] ne "TopMetal1"} {
        lappend lef_problems "$name has a shape on [lindex $shape 0]"
      }
      incr power_shapes
    }
    continue
  }
  incr signal_pins
  foreach shape $written {
    lassign $shape layer x0 y0 x1 y1
    dict incr layers $layer
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    if {$y1 >= $height} {
      dict incr sides north
    } elseif {$y0 <= 0} {
      dict incr sides south
    } elseif {$x0 <= 0} {
      dict incr sides west
    } elseif {$x1 >= $width} {
      dict incr sides east
    } else {
      lappend lef_problems "$name is not on the die edge"
    }
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend lef_problems "[$mterm getName] is in the LEF only"
  }
}

# Check the obstructions layer by layer
set die_box [um_box - 0 0 [$die xMax] [$die yMax]]
set covered {}
set top2 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[lrange [um_box - [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1 end] eq [lrange $die_box 1 end]} {
    lappend covered $layer
  }
  if {$layer eq "TopMetal2"} {
    incr top2
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top2
      }
    }
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni $covered} {
    lappend lef_problems "$layer is not obstructed over the whole die"
  }
}
if {$top2} {
  lappend lef_problems "$top2 shapes on TopMetal2"
}

say [format "  %-34s %s" "size" "$size (database $die_size)"]
say [format "  %-34s %s" "signal pins" $signal_pins]
say [format "  %-34s %s" "signal pins by side" [join [lmap {key value} $sides {list $key $value}] {, }]]
say [format "  %-34s %s" "signal pins by layer" [join [lmap {key value} $layers {list $key $value}] {, }]]
say [format "  %-34s %s" "supply shapes on TopMetal1" $power_shapes]
say [format "  %-34s %s" "layers obstructed over the die" [join [lsort -unique $covered] {, }]]
say [format "  %-34s %s" "shapes on TopMetal2" $top2]
foreach line [lrange $lef_problems 0 9] {
  say "    $line"
}
if {[llength $lef_problems]} {
  lappend failures "[llength $lef_problems] differences between the abstract and the database"
}
verdict $failures
