#!/bin/sh
# Pipeline stage balance
# To see it fail, time the scan database from before placement, whose paths are not yet repaired,
# so several stages run past the period:
#   scripts/stage_balance.tcl build/flow/2_2_scan.odb
# Run it from the project root as scripts/stage_balance.tcl [DB [SPEF]]. The shell runs the next
# line, and Tcl skips it as part of this comment. \
mkdir -p build/checks; timeout 1800 env CHECK_ARGS="$*" openroad -exit -no_init -no_splash -threads 2 "$0"; status=$?; case $status in 0|2) ;; *) echo "stage_balance: FAIL (openroad stopped with status $status)" | tee -a build/checks/stage_balance.rpt;; esac; exit $status

set report_file build/checks/stage_balance.rpt
set reference 8.138
set low 60.0
set high 95.0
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
    say "stage_balance: PASS"
    close $::report
    exit 0
  }
  say "stage_balance: FAIL ($failure)"
  close $::report
  exit 2
}

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
lassign $arguments db spef
if {$db eq ""} {
  set db build/flow/final.odb
}
say "stage_balance: database $db"
foreach file [list $db $spef constraints/rcs_top.sdc rtl/rcs_pkg.sv] {
  if {$file ne "" && ![file exists $file]} {
    verdict "$file not found"
  }
}

# Take the lane count and the CORDIC latency from the package
set package [open rtl/rcs_pkg.sv]
set package_text [read $package]
close $package
if {![regexp {localparam\s+int\s+LANES\s*=\s*(\d+)\s*;} $package_text -> lanes] ||
    ![regexp {localparam\s+int\s+CORDIC_LATENCY\s*=\s*(\d+)\s*;} $package_text -> latency]} {
  verdict "LANES or CORDIC_LATENCY not found in rtl/rcs_pkg.sv"
}

# Load the slow corner and the functional constraints
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_db $db
read_sdc constraints/rcs_top.sdc
set block [ord::get_db_block]

# Add the parasitics
if {$spef ne ""} {
  read_spef $spef
  say "parasitics: $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  say "parasitics: estimated from placement"
}

# Propagate the clocks once a tree is built
# Before clock tree synthesis the clock port drives the registers directly, and its unbuffered
# net would give a meaningless propagated delay, so the clocks stay ideal until then.
set direct_sinks 0
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
    incr direct_sinks
  }
}
if {$direct_sinks == 0} {
  set_propagated_clock [all_clocks]
  say "clocks: propagated"
} else {
  say "clocks: ideal, $direct_sinks registers still on the clock port"
}
set period [get_property [get_clocks core_clk] period]
say [format "core_clk period %.3f ns, shares of %.3f ns, limits %.0f to %.0f%%" $period $reference $low $high]

# Sort the stage registers by name
# The multiplier ends its partial-product tree in cs_sum and cs_carry and its final add in
# product, which synthesis names product_i and product_q after the ports. The CORDIC stage s
# register is g_stage[s].g_register.q, whose valid bit synthesis names busy[s+1], or, since the
# datapath fields lost their reset, its fields data, tag, valid and the sign copies, and the last
# stage ends in the out_* registers. When the last stage only rounds, synthesis names the x, y and
# z fields of the register in front of it x_last, y_last and z_last after the wires they drive.
set stages [dict create]
foreach cell [all_registers -clock core_clk -edge_triggered -cells] {
  set name [get_full_name $cell]
  set key ""
  if {[regexp {^(u_lane\d+)/cs_(sum|carry)\[} $name -> unit]} {
    set key [list $unit 1]
  } elseif {[regexp {^(u_lane\d+)/product(_i|_q)?\[} $name -> unit]} {
    set key [list $unit 2]
  } elseif {[regexp {^u_cordic/g_stage\[(\d+)\]\.g_register\.(q|data|tag|valid|g_sign_copies)\M} $name -> index]} {
    set key [list u_cordic [expr {$index + 1}]]
  } elseif {[regexp {^u_cordic/[xyz]_last\[} $name]} {
    set key [list u_cordic [expr {$latency - 1}]]
  } elseif {[regexp {^u_cordic/busy\[(\d+)\]} $name -> index]} {
    set key [list u_cordic $index]
  } elseif {[regexp {^u_cordic/out_(valid|angle|cos|sin|tag)\M} $name]} {
    set key [list u_cordic last]
  }
  if {$key ne ""} {
    dict lappend stages $key $cell
  }
}

# Number the output stage after the last stage register
set cordic_stages 1
foreach key [dict keys $stages] {
  lassign $key unit stage
  if {$unit eq "u_cordic" && $stage ne "last" && $stage + 1 > $cordic_stages} {
    set cordic_stages [expr {$stage + 1}]
  }
}
if {[dict exists $stages {u_cordic last}]} {
  dict set stages [list u_cordic $cordic_stages] [dict get $stages {u_cordic last}]
  dict unset stages {u_cordic last}
}
say "u_cordic has $cordic_stages stages in the database, CORDIC_LATENCY is $latency"

# Require both multiplier stages of every lane and every CORDIC stage
set lane_count $lanes
foreach key [dict keys $stages] {
  if {[regexp {^u_lane(\d+)$} [lindex $key 0] -> lane] && $lane + 1 > $lane_count} {
    set lane_count [expr {$lane + 1}]
  }
}
set expected {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend expected [list u_lane$lane 1] [list u_lane$lane 2]
}
for {set stage 1} {$stage <= max($cordic_stages, $latency)} {incr stage} {
  lappend expected [list u_cordic $stage]
}
set missing {}
foreach key $expected {
  if {![dict exists $stages $key]} {
    lappend missing [join $key " stage "]
  }
}
if {[llength $missing]} {
  verdict "no registers found for [join $missing {, }]"
}

# Time each stage at its worst register
set outside {}
say [format "%-9s %5s %9s  %-52s %8s %7s" unit stage registers "worst path from" delay share]
foreach key $expected {
  lassign $key unit stage
  set worst ""
  set worst_pin ""
  foreach cell [dict get $stages $key] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $pin] != 1} {
      verdict "[get_full_name $cell] has no D pin"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  if {$worst eq ""} {
    verdict "$unit stage $stage has no timed path"
  }
  set path [find_timing_paths -to $worst_pin -path_delay max]
  set start [get_full_name [get_property $path startpoint]]
  set delay [expr {$period - $worst}]
  set share [expr {100.0 * $delay / $reference}]
  say [format "%-9s %5d %9d  %-52s %8.3f %6.1f%%" $unit $stage [llength [dict get $stages $key]] $start $delay $share]
  if {$share < $low || $share > $high} {
    lappend outside "$unit stage $stage"
  }
}

if {[llength $outside]} {
  verdict "[llength $outside] stages outside [format %.0f $low] to [format %.0f $high]%: [join $outside {, }]"
}
verdict ""
