# ---------------------------------------------------------------------------
# write_netlist.tcl: netlist of one flow stage, for equivalence
# ---------------------------------------------------------------------------
# NETLIST_DATABASE names a database. NETLIST_FILE gets its logic
# cells, and NETLIST_COMPARE_FILE a copy without the ports of
# NETLIST_DROP_PORTS, which the RTL lacks or ties off.

read_db $::env(NETLIST_DATABASE)
set block [ord::get_db_block]

# Taps, fill and decap have no function and no timing view.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# Copy for the proof
set dropped {}
foreach port [$block getBTerms] {
    foreach pattern $::env(NETLIST_DROP_PORTS) {
        if {[string match $pattern [$port getName]]} {
            lappend dropped $port
            break
        }
    }
}
foreach port $dropped {
    $port disconnect
    odb::dbBTerm_destroy $port
}
write_verilog -remove_cells $physical $::env(NETLIST_COMPARE_FILE)
puts "netlist: [file tail $::env(NETLIST_DATABASE)], [llength $physical] physical cell types left out, [llength $dropped] ports dropped from the copy"
