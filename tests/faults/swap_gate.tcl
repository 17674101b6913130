# ---------------------------------------------------------------------------
# swap_gate.tcl: database with one AND2 gate turned into an OR2
# ---------------------------------------------------------------------------
# Deliberate test bug: the first AND2x2 by name becomes the OR2x2 of the same
# threshold, whose pins have the same names. The proof must tell the netlist
# written from it apart from the RTL.

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
    if {[string match AND2x2_ASAP7_75t_* [[$inst getMaster] getName]]} {
        lappend gates [list [$inst getName] $inst]
    }
}
if {![llength $gates]} {
    puts "fault: no AND2x2 gate to change"
    exit 1
}
set inst [lindex [lsort -index 0 $gates] 0 1]
set from [[$inst getMaster] getName]
set to   [string map {AND2x2_ OR2x2_} $from]
$inst swapMaster [[ord::get_db] findMaster $to]
puts "fault: [$inst getName] changed from $from to $to"

write_db $::env(FAULT_OUTPUT)
