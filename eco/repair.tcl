# ---------------------------------------------------------------------------
# repair.tcl: sizes and buffers the patch's own nets
# ---------------------------------------------------------------------------
# Sourced by eco.tcl after place.tcl. Every cell and net of the start layout
# is held untouched, so only new cells are sized and only new nets are
# buffered, and its cells stay locked, since repair legalises its buffers
# by moving their neighbours otherwise.

set block [ord::get_db_block]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

set new {}
foreach inst $eco_added {
    dict set new [$inst getName] 1
}
set held_insts {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]]} {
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

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# New buffers are new cells too
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $new [$inst getName]]} {
        lappend eco_added $inst
        dict set new [$inst getName] 1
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

# Nets that repair made or changed are routed anew
foreach net [$block getNets] {
    if {[string match eco11_* [$net getName]] || [$net getWire] eq "NULL"} {
        lappend eco_touched [$net getName]
    }
}
puts "eco repair: [llength $eco_added] cells added in all"
