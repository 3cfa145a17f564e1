# Power grid

source flow/scripts/load.tcl
load_stage 2_3_tapcell

# Connect supplies
# The memory's array supply VDDARRAY! is joined to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails join the TopMetal1 straps directly. Metal5 straps parallel to the rails would cover
# whole rails of the other net and cut their via stacks (PDN-0179), so Metal5 is used only over
# the memories.
set top_width [flow_setting FLOW_TOPMETAL1_WIDTH 4.0]
set top_pitch [flow_setting FLOW_TOPMETAL1_PITCH 100.0]

# Centre one TopMetal1 pair on the channel between lane memories
# The rows left in that channel are cut off from every other row, so they need straps of their own.
set lane_macros {}
foreach inst [macro_insts] {
  if {[regexp {u_lane} [$inst getName]]} {
    lappend lane_macros $inst
  }
}
set channel_centre ""
foreach left $lane_macros {
  foreach right $lane_macros {
    if {[[$left getBBox] yMin] == [[$right getBBox] yMin] && [[$right getBBox] xMin] > [[$left getBBox] xMax]} {
      set channel_centre [expr {([um [[$left getBBox] xMax]] + [um [[$right getBBox] xMin]]) / 2}]
      break
    }
  }
  if {$channel_centre ne ""} {
    break
  }
}
set core_x0 [um [[[ord::get_db_block] getCoreArea] xMin]]
set pair_width [expr {3 * $top_width}]
set top_offset [expr {fmod($channel_centre - $core_x0 - $pair_width / 2, $top_pitch)}]
puts [format "flow: TopMetal1 pairs every %.1f um from %.2f um, one centred at %.2f um" $top_pitch $top_offset $channel_centre]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_width -pitch $top_pitch \
  -offset $top_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid
# Metal5 straps cross the upright Metal4 supply pins. VDD straps lie every 2 x FLOW_METAL5_PITCH from
# FLOW_METAL5_OFFSET, counted from the memory's lower edge, so one VDD strap crosses VDD! near the
# pin edge in R0 (lower edge) and in MX (upper edge) alike.
set strap_width [flow_setting FLOW_STRAP_WIDTH 2.0]
set metal5_pitch [flow_setting FLOW_METAL5_PITCH 40.0]
set metal5_offset [flow_setting FLOW_METAL5_OFFSET 12.0]
define_pdn_grid -name memory -macro -cells $sram_master
add_pdn_stripe -grid memory -layer Metal5 -width $strap_width -pitch [expr {2 * $metal5_pitch}] \
  -offset $metal5_offset -starts_with POWER
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

write_db $build/2_4_pdn.odb
report_stage 2_4_pdn
