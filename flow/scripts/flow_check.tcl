# Flow check after placement

source flow/scripts/load.tcl
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

read_libraries
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]

# Read the functional constraints, noting each query that finds nothing
set empty_queries {}
proc watch_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command flow_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [flow_COMMAND {*}$args]
      if {![llength $found]} {
        lappend ::empty_queries "COMMAND $args in [info script]"
      }
      return $found
    }]
  }
}
watch_queries
puts "flow: reading $sdc_file"
read_sdc $sdc_file

# Look for unconstrained endpoints in functional mode
# Scan inputs stay undriven until the chains are stitched. They are counted apart, as sign-off's
# early run does, and every other unconstrained endpoint fails.
set_corner_rc
estimate_parasitics -placement
set report [file join $build reports flow_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
set file [open $report]
set lines [split [read $file] "\n"]
close $file
set undriven 0
set findings {}
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set pin [flow_get_pins -quiet $name]
  set iterm [expr {[llength $pin] == 1 ? [sta::sta_to_db_pin $pin] : "NULL"}]
  if {$iterm ne "NULL" && [[$iterm getMTerm] getName] in {SCD SCE} &&
      ([$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL")} {
    incr undriven
  } else {
    lappend findings $name
  }
}
foreach name [lrange $findings 0 9] {
  fail "unconstrained or unclocked: $name"
}
if {[llength $findings] > 10} {
  fail "[expr {[llength $findings] - 10}] more unconstrained endpoints, see $report"
}
puts "flow: [llength $findings] unconstrained endpoints, $undriven undriven scan inputs left for stitching"

# Read the test modes' constraints for their queries alone
foreach file {constraints/rcs_top_shift.sdc constraints/rcs_top_capture.sdc} {
  puts "flow: reading $file"
  read_sdc $file
}
foreach query $empty_queries {
  fail "constraint matches nothing: $query"
}
puts "flow: [llength $empty_queries] constraints match nothing"

# Check the memories: inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set boxes {}
foreach inst [macro_insts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "memory $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "memory $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "memory $name is off the manufacturing grid"
  }
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    fail "memory $name is off the site and row grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "memories $name and $other overlap"
    }
  }
  lappend boxes $name $box
}
puts "flow: [expr {[llength $boxes] / 2}] memories checked"

# Check the supplies: every supply pin on its net, and each net a connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file [file join $build reports flow_check_$net.rpt]} message]} {
    fail "supply net $net: $message"
  }
}

if {$failures} {
  puts "flow check: FAIL ($failures)"
  exit 1
}
puts "flow check: PASS"
