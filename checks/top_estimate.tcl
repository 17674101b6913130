# ---------------------------------------------------------------------------
# top_estimate.tcl: netlist and estimated parasitics of an unrouted top
# ---------------------------------------------------------------------------
# Stands in for the routed netlist and SPEF while the top is not routed yet.
# The wires are estimated from placement, so every figure timed from these
# files is an estimate.

# Libraries and database
foreach file $::env(ESTIMATE_LIBS) {
    read_liberty $file
}
read_db $::env(ESTIMATE_DATABASE)
set block [ord::get_db_block]

# The clock tree leaves an inner net named clk beside the port's net, which
# a netlist would rename and its SPEF would not. It is renamed here first.
set port [$block findBTerm clk]
set inner [$block findNet clk]
if {$port ne "NULL" && $inner ne "NULL" && [$port getNet] ne $inner} {
    $inner rename clk_inner
}

# Wires from placement
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

# Logic cells only
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(ESTIMATE_NETLIST)
puts "estimate: [file tail $::env(ESTIMATE_DATABASE)], wires from placement"
