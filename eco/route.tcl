# ---------------------------------------------------------------------------
# route.tcl: incremental routing of the nets that the patch touched
# ---------------------------------------------------------------------------
# Sourced by eco.tcl, whose incremental global route began before the patch.

set block [ord::get_db_block]

# Wires of touched nets are destroyed, so that the router takes them anew
set rerouted 0
foreach name [lsort -unique $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco route: $rerouted wires destroyed, [llength [lsort -unique $eco_touched]] nets touched"

# Every cell is locked while the router runs, which would otherwise shift
# old cells beside the new ones for pin access
set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}
