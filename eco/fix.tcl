# ---------------------------------------------------------------------------
# fix.tcl: setup and hold of the new paths on the routed wires
# ---------------------------------------------------------------------------
# Sourced by eco.tcl after route.tcl, while the liberty and constraints that
# repair.tcl read are still loaded. The new paths are timed on extracted
# wires, which estimates from placement read tens of ps short on the long
# wires to the header bits, and only new cells are sized or added. Nets of
# cells that change are routed again.

set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Start layout held, as in repair.tcl
set new {}
foreach inst $eco_added {
    dict set new [$inst getName] [[$inst getMaster] getName]
}
set held_insts {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]] && ![string match FILLER* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![string match eco11_* [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_FIX_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Cells that the repair added or sized, and their nets
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isDoNotTouch] || [string match FILLER* $name]} {
        continue
    }
    if {![dict exists $new $name] || [dict get $new $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        if {![dict exists $new $name]} {
            lappend eco_added $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

set rerouted {}
foreach inst $changed {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $rerouted} {
            lappend rerouted [$net getName]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
puts "eco fix: [llength $changed] cells added or sized, [llength $rerouted] nets routed again"

set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_fix_drc.rpt -verbose 1
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}
