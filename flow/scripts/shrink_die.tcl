# Shrunk outline for the floorplan check

source flow/scripts/load.tcl
read_db $::env(FLOW_CHECK_DB)

# Move the east die edge onto the core edge
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$core xMax] [$die yMax]]
puts [format "flow: die cut to %.2f x %.2f um" [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]]
write_db $::env(FLOW_FAULT_DB)
