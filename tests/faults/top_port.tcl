# ---------------------------------------------------------------------------
# top_port.tcl: xeng_top database with one port off its edge
# ---------------------------------------------------------------------------
# Deliberate test bug: apb_psel moves from the west edge to the east edge.
# The floorplan check must fail on it.

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set die   [$block getDieArea]

set port  [$block findBTerm apb_psel]
set pin   [lindex [$port getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y0    [$box yMin]
set y1    [$box yMax]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1
$pin setPlacementStatus PLACED
puts "fault: apb_psel on the east edge"

write_db $::env(FAULT_OUTPUT)
