# ---------------------------------------------------------------------------
# top_west_end.tcl: xeng_top database with an APB register moved east
# ---------------------------------------------------------------------------
# Deliberate test bug: the first register of the APB block moves to the east
# end of the crossing. The floorplan check's west-end target must fail.

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set core  [$block getCoreArea]

set moved ""
foreach inst [$block getInsts] {
    if {[string match u_apb.* [$inst getName]]} {
        set moved $inst
        break
    }
}
if {$moved eq ""} {
    puts "fault: no APB register found"
    exit 1
}
lassign [$moved getLocation] x y
$moved setLocation [expr {[$core xMax] - [ord::microns_to_dbu 5.0]}] $y
puts "fault: [$moved getName] moved to the east end"

write_db $::env(FAULT_OUTPUT)
