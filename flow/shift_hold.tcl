# ---------------------------------------------------------------------------
# shift_hold.tcl: scan-input hold pass on a routed, extracted database
# ---------------------------------------------------------------------------
# Sourced by the top's routed ECO stage and by the spare stage of either
# level, after load_design and with free_sites.tcl sourced. Scan inputs
# under the routed margin at FF get hold buffers beside the pin, placed in
# filler space with every other cell kept where it is, and routed
# incrementally; the next round checks them on a new extraction.

# Routed margin
# Hold at FF that every scan input must keep with the flow's extraction.
# Sign-off's extraction, which gives the vias resistance, read up to 4.5 ps
# less hold than the flow's on every scan input under 100 ps, on two
# layouts of release 1.2's netlist, so 6 ps keeps sign-off's hold at 0 with
# 1.5 ps to spare.
set shift_hold(margin) 6.0
if {[info exists ::env(SHIFT_HOLD_MARGIN)]} {
    set shift_hold(margin) $::env(SHIFT_HOLD_MARGIN)
}

# Spare links
# A scan link that the spare stage made (the SI of a spare flop, or the SI
# that a spare flop's output now drives) had no hold repair before routing,
# where every other scan input had the level's pre-route margin. Such a
# link is held to the 20 ps in hand that hold repair keeps at both levels,
# so that the spares leave the level's worst hold where release 1.3 had it.
set shift_hold(link_margin) 20.0

# A BUFx2 beside the pin added 10 to 15 ps at FF once routed, so each
# 10 ps of shortfall takes one, up to four.
set shift_hold(master)       BUFx2_ASAP7_75t_R
set shift_hold(buffer_step)  10.0
set shift_hold(buffer_limit) 4
set shift_hold(rounds)       2
# A buffer goes into the free site nearest its pin, within 15 um.
set shift_hold(reach)        15.0

define_process_corner -ext_model_index 0 X

proc extract_routed {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

proc fast_hold {pin} {
    set paths [find_timing_paths -to $pin -path_delay min -scenes fast]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# A spare link: the SI of a spare flop, or an SI whose net a spare flop
# drives, through buffers
proc spare_link {iterm} {
    if {[string match spare_* [[$iterm getInst] getName]]} {
        return 1
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match spare_* [$inst getName]]} {
            return 1
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Returns {pin slack margin} of the scan inputs under their margin at FF,
# the worst scan input hold at FF and the count of untimed scan inputs
proc short_inputs {margin} {
    global shift_hold
    set short {}
    set worst ""
    set untimed 0
    foreach pin [get_pins -quiet */SI] {
        set slack [fast_hold $pin]
        if {$slack eq ""} {
            incr untimed
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        set own $margin
        if {[spare_link [sta::sta_to_db_pin $pin]]} {
            set own [expr {max($margin, $shift_hold(link_margin))}]
        }
        if {$slack < $own} {
            lappend short [list $pin $slack $own]
        }
    }
    if {$worst eq ""} {
        error "shift hold eco: no scan input is timed at FF"
    }
    return [list $short $worst $untimed]
}

# Nothing named clk_* (the clock tree, its delay cells and those of
# tu_sync) and no dont_touch cell or net is edited. An SI pin is passed by
# when its own cell, its net or the net's driver is one of them.
proc held_input {iterm} {
    set net    [$iterm getNet]
    set driver [$net getFirstOutput]
    set cells  [list [$iterm getInst]]
    if {$driver ne "NULL"} {
        lappend cells [$driver getInst]
    }
    if {[string match clk_* [$net getName]] || [$net isDoNotTouch]} {
        return 1
    }
    foreach cell $cells {
        if {[string match clk_* [$cell getName]] || [$cell isDoNotTouch]} {
            return 1
        }
    }
    return 0
}

proc drc_count {report} {
    if {![file exists $report]} {
        error "no router report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# Routing layers and the level's global-route settings, once a session
proc routing_setup {} {
    if {[info exists ::routing_set]} {
        return
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
        source $::env(PRE_GLOBAL_ROUTE_TCL)
    }
    set ::routing_set 1
}

# Routes the nets in TOUCHED again, and the new nets, incrementally: the
# caller has run global_route -start_incremental before its edits. Returns
# the router's violation count.
proc route_touched {touched report} {
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${report}_congestion.rpt
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/${report}_drc.rpt -verbose 1
    return [drc_count $::env(REPORTS_DIR)/${report}_drc.rpt]
}

# The pass. STEM names its parasitics file and reports. Returns the count
# of short inputs left; the caller fails on it after writing its database.
proc shift_hold_pass {stem} {
    global shift_hold
    set block     [ord::get_db_block]
    set margin    $shift_hold(margin)
    set round     0
    set added     0
    set drc       0
    set passed_by {}
    set start     [clock seconds]
    set reach     [ord::microns_to_dbu $shift_hold(reach)]
    set master    [[ord::get_db] findMaster $shift_hold(master)]
    while {1} {
        extract_routed $stem.spef
        lassign [short_inputs $margin] short worst untimed
        puts [format "shift hold eco: round %d, %d scan inputs under %.1f ps (spare links %.1f ps) at FF, worst %.1f ps, %d untimed" \
            $round [llength $short] $margin $shift_hold(link_margin) $worst $untimed]
        foreach entry $short {
            puts [format "shift hold eco: round %d, %s at %.1f ps, under %.1f ps" $round [get_full_name [lindex $entry 0]] \
                [lindex $entry 1] [lindex $entry 2]]
        }
        if {$round == 0} {
            set short_before [llength $short]
            set worst_before $worst
        }
        set editable {}
        foreach entry $short {
            set pin [lindex $entry 0]
            if {[held_input [sta::sta_to_db_pin $pin]]} {
                puts "shift hold eco: [get_full_name $pin] passed by, clk_* or dont_touch"
                lappend passed_by [get_full_name $pin]
            } else {
                lappend editable $entry
            }
        }
        if {![llength $editable] || $round == $shift_hold(rounds)} {
            break
        }
        incr round
        routing_setup
        global_route -start_incremental

        # Buffers at the pin, each in the free site nearest it
        set touched {}
        foreach entry $editable {
            lassign $entry pin slack own
            set iterm [sta::sta_to_db_pin $pin]
            lappend touched [$iterm getNet]
            lassign [$iterm getAvgXY] found x y
            set count [expr {min($shift_hold(buffer_limit), max(1, int(ceil(($own - $slack) / $shift_hold(buffer_step)))))}]
            for {set stage 0} {$stage < $count} {incr stage} {
                insert_buffer -buffer_cell $shift_hold(master) -load_pins [get_full_name $pin] -buffer_name shift_hold \
                    -net_name shift_hold_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                set buffer [[[$iterm getNet] getFirstOutput] getInst]
                free_sites::place $buffer $x $y $reach
                incr added
            }
        }
        set removed [free_sites::clear]
        puts "shift hold eco: round $round removed [llength $removed] fillers: $removed"
        set drc [route_touched $touched "[file tail $stem]_round$round"]
        puts "shift hold eco: round $round, $drc router violations"
    }

    puts [format "shift hold eco: %d scan inputs under %.1f ps (spare links %.1f ps) before, worst %.1f ps at FF" \
        $short_before $margin $shift_hold(link_margin) $worst_before]
    puts [format "shift hold eco: %d buffers added in %d rounds, %d inputs passed by" $added $round \
        [llength [lsort -unique $passed_by]]]
    puts [format "shift hold eco: %d scan inputs under their margin after, worst %.1f ps at FF" [llength $short] $worst]
    if {$round > 0} {
        puts "shift hold eco: $drc router violations"
    }
    puts "shift hold eco: [expr {[clock seconds] - $start}] s"
    set ::shift_hold_rounds $round
    return [list [llength $short] $untimed $drc]
}
