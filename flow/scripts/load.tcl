# Flow stage helpers

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set build $::env(FLOW_BUILD)
set sdc_file constraints/rcs_top.sdc

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

proc flow_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_libraries {} {
  define_corners slow fast
  read_liberty -corner slow $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $::sram_dir/lib/${::sram_master}_slow_1p08V_125C.lib
  read_liberty -corner fast $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $::sram_dir/lib/${::sram_master}_fast_1p32V_m55C.lib
}

# Capacitance scale of each corner
# Sign-off extracts once with the kit's rules and scales the capacitance of the slow corner by
# 1.12 and of the fast corner by 0.88 (max and min RC). The estimates and the flow's own extraction
# use the same factors. Reading one nominal SPEF for both corners left the routed slack 0.44 ns
# better than sign-off on a lane's accumulate path into its memory (run 026).
set corner_cap_scale {slow 1.12 fast 0.88}

# Set the wire parasitics of each corner
proc set_corner_rc {} {
  source $::platform_dir/setRC.tcl
  set file [open $::platform_dir/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  dict for {corner scale} $::corner_cap_scale {
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
        set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
      } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
        set_wire_rc -corner $corner -$kind -resistance $res -capacitance [expr {$cap * $scale}]
      }
    }
  }
}

# Extract the routed design and read one SPEF a corner
# The nominal SPEF is written as extracted, and each corner's copy differs from it only in its
# capacitance unit, as sign-off's do.
proc extract_corners {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/$name.spef
  set file [open $::build/$name.spef]
  set text [read $file]
  close $file
  dict for {corner scale} $::corner_cap_scale {
    set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    if {$scaled eq $text} {
      error "no *C_UNIT 1 PF in $::build/$name.spef"
    }
    set file [open $::build/${name}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $::build/${name}_$corner.spef
    puts "flow: $name parasitics of the $corner corner with capacitance times $scale"
  }
}

# Read the database of a stage with its libraries and constraints
proc load_stage {stage} {
  read_libraries
  read_db $::build/$stage.odb
  read_sdc $::sdc_file
  set_corner_rc
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found $inst
    }
  }
  return $found
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Write cell count, area, utilization and slow-corner slack of a stage
proc report_stage {stage} {
  set block [ord::get_db_block]
  set std_count 0
  set std_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      incr std_count
      set std_area [expr {$std_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($std_area + $macro_area) / $core_area}]
  set wns [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]

  set report [open $::build/reports/$stage.rpt w]
  foreach {label value} [list \
      stage $stage \
      cells $std_count \
      cell_area_um2 [format %.0f $std_area] \
      mean_cell_area_um2 [format %.2f [expr {$std_count ? $std_area / $std_count : 0}]] \
      macro_area_um2 [format %.0f $macro_area] \
      core_area_um2 [format %.0f $core_area] \
      utilization_pct [format %.1f $utilization] \
      wns_slow_ns [format %.3f $wns] \
      tns_slow_ns [format %.3f $tns]] {
    puts $report [format "%-20s %s" $label $value]
    puts [format "flow: %-20s %s" $label $value]
  }
  close $report
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# Instance paths of the synchronizer modules, walked down from the top of the netlist
proc synchronizer_paths {{pattern {^rcs_(reset_)?sync\M}}} {
  set file [open $::env(FLOW_NETLIST)]
  set children {}
  set module ""
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> module]} {
      dict set children $module {}
    } elseif {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type name]} {
      dict lappend children $module [list $type $name]
    }
  }
  close $file

  set found {}
  set pending [list [list rcs_top ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item module path
    foreach child [dict get $children $module] {
      lassign $child type name
      if {![dict exists $children $type]} {
        continue
      }
      set child_path [expr {$path eq "" ? $name : "$path/$name"}]
      if {[regexp $pattern $type]} {
        lappend found $child_path
      } else {
        lappend pending [list $type $child_path]
      }
    }
  }
  return $found
}

# First flops of the synchronizers: those whose D input does not come from a flop of the same one
proc synchronizer_first_stages {} {
  set paths [synchronizer_paths]
  set first {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set name [$inst getName]
    foreach path $paths {
      if {[string first "$path/" $name] != 0} {
        continue
      }
      set driver ""
      set net [[$inst findITerm D] getNet]
      if {$net ne "NULL"} {
        set source [$net getFirstOutput]
        if {$source ne "NULL"} {
          set driver [$source getInst]
        }
      }
      if {$driver eq "" || ![is_flop $driver] || [string first "$path/" [$driver getName]] != 0} {
        lappend first $inst
      }
    }
  }
  return $first
}

# Nets that leave the reset synchronizers, each reaching every flop of a domain
proc reset_nets {} {
  set nets {}
  foreach path [synchronizer_paths {^rcs_reset_sync\M}] {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string first "$path/" [$inst getName]] != 0} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {[string first "$path/" [[$load getInst] getName]] != 0} {
            lappend nets $net
            break
          }
        }
      }
    }
  }
  return [lsort -unique $nets]
}
