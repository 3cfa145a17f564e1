# Hand-off session helpers

set handoff_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set handoff_sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set handoff_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set handoff_fills {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Pin the threads in OpenROAD, as sta takes them from its command line
if {[info commands set_thread_count] ne ""} {
  set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? min($::env(HANDOFF_THREADS), 4) : 4}]
}

proc handoff_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Read the cell and memory views of one sign-off corner
# The memory has no view at -40 C, so the fast corner takes its -55 C view, as the flow does.
proc read_corner_libraries {corner} {
  set sram_corner [dict get {
    slow_1p08V_125C slow_1p08V_125C
    fast_1p32V_m40C fast_1p32V_m55C
    typ_1p20V_25C typ_1p20V_25C
  } $corner]
  read_liberty $::handoff_platform/lib/sg13g2_stdcell_$corner.lib
  read_liberty $::handoff_sram_dir/lib/${::handoff_sram}_$sram_corner.lib
}

# Load the routed block at one corner with its extracted parasitics and a view SDC
# The SDC asks for the clock arrival at the registers, so the parasitics must be read first.
proc load_routed_corner {db spef_dir corner sdc} {
  foreach file [list $db $spef_dir/$corner.spef $sdc] {
    if {![file exists $file]} {
      error "$file not found"
    }
  }
  read_corner_libraries $corner
  read_db $db
  read_spef $spef_dir/$corner.spef
  set ::clock_tree_built 1
  sta::set_recovery_removal_checks_enabled 1
  read_sdc $sdc
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
