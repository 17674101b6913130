# ---------------------------------------------------------------------------
# corr_floorplan.tcl: xeng_corr database with four floorplan faults
# ---------------------------------------------------------------------------
# Deliberate test bug: dmp_data[5] moves to the south edge, the north-east
# macro and the upper middle macro are mirrored and chain 0 is cut at its
# first flop. The floorplan check must fail on each.

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set die   [$block getDieArea]

# Dump pin on the south edge
set port [$block findBTerm "dmp_data\[5\]"]
set pin  [lindex [$port getBPins] 0]
set box  [lindex [$pin getBoxes] 0]
set layer  [$box getTechLayer]
set x0     [$box xMin]
set x1     [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $x0 [$die yMin] $x1 [expr {[$die yMin] + $height}]
$pin setPlacementStatus PLACED
puts "fault: dmp_data\[5\] on the south edge"

# North-east macro mirrored in its own place, its pins facing the east edge
set macro  [$block findInst "g_slice\[4\].u_slice.u_ram.u_macro"]
set status [$macro getPlacementStatus]
set corner [list [[$macro getBBox] xMin] [[$macro getBBox] yMin]]
$macro setPlacementStatus PLACED
$macro setOrient MY
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + [lindex $corner 0] - [[$macro getBBox] xMin]}] \
    [expr {$y + [lindex $corner 1] - [[$macro getBBox] yMin]}]
$macro setPlacementStatus $status
puts "fault: [$macro getName] mirrored to [$macro getOrient]"

# Upper middle macro mirrored in its own place, its pins facing west
set macro  [$block findInst "g_slice\[7\].u_slice.u_ram.u_macro"]
set status [$macro getPlacementStatus]
set corner [list [[$macro getBBox] xMin] [[$macro getBBox] yMin]]
$macro setPlacementStatus PLACED
$macro setOrient R0
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + [lindex $corner 0] - [[$macro getBBox] xMin]}] \
    [expr {$y + [lindex $corner 1] - [[$macro getBBox] yMin]}]
$macro setPlacementStatus $status
puts "fault: [$macro getName] mirrored to [$macro getOrient]"

# First flop of chain 0, through the input buffers, left with an open SI
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set cut ""
for {set depth 0} {$cut eq "" && $depth < 32} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set cut $iterm
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
        }
    }
    set net $next
    if {$net eq ""} {
        break
    }
}
if {$cut eq ""} {
    puts "fault: no SI pin found on chain 0"
    exit 1
}
$cut disconnect
puts "fault: chain 0 cut at [[$cut getInst] getName]"

write_db $::env(FAULT_OUTPUT)
