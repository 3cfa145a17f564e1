# Clock insertion delay at the registers

source scripts/handoff/common.tcl
set corner [handoff_setting HANDOFF_CORNER]
set sdc [handoff_setting HANDOFF_SDC]
set out [handoff_setting HANDOFF_OUT]
load_routed_corner [handoff_setting HANDOFF_DB] [handoff_setting HANDOFF_SPEF] $corner $sdc

# Take the rising arrival at every clock pin of a flip-flop, and at the memories apart
# The SDC has no driver on the clock ports and no derating, so an arrival is the insertion delay
# from the block's pin. Clock gates are left out, as they are no sinks of the tree.
proc summary {values} {
  if {![llength $values]} {
    return [list 0 - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
set file [open $out w]
foreach clock {core_clk fab_clk} {
  set registers {}
  set memories {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $handoff_sram} {
      lappend memories $arrival
    } else {
      lappend registers $arrival
    }
  }
  foreach {kind values} [list registers $registers memories $memories] {
    lassign [summary $values] count low mean high
    if {$count == 0} {
      continue
    }
    set line [format "%-16s %-9s %-9s %6d %8.3f %8.3f %8.3f" $corner $clock $kind $count $low $mean $high]
    puts $file $line
    puts "insertion: $line"
  }
}
close $file
