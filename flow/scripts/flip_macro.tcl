# Flipped memory for the floorplan check

source flow/scripts/load.tcl
read_db $::env(FLOW_CHECK_DB)

# Turn the first R0 lane memory to MX in place
foreach inst [macro_insts] {
  if {[regexp {u_lane} [$inst getName]] && [$inst getOrient] eq "R0"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "flow: [$inst getName] flipped to MX"
    break
  }
}
write_db $::env(FLOW_FAULT_DB)
