# ---------------------------------------------------------------------------
# check_floorplan.tcl: xeng_corr floorplan and scan targets
# ---------------------------------------------------------------------------
# Reads FLOORPLAN_INPUT, a database or a DEF (with the flow's LEF files), and
# exits 1 when any target is missed or cannot be measured. Utilization is a
# target of the placed design; with FLOORPLAN_PLACED=0 (a later stage, with
# the tree and the repair buffers) it is only reported. Global placement
# leaves cells beside the middle macros' pins inside their halos, which
# legalization clears, so with FLOORPLAN_LEGAL=0 the keep-out is only
# reported.

# ===========================================================================
# Targets
# ===========================================================================

set target(utilization)     54.0
set target(utilization_tol) 2.0
set target(pin_layers)      {M5}
set target(supply_layer)    M6
set target(bottom_layer)    M1
set target(top_layer)       M6
set target(macros)          8
set target(column_macros)   3
set target(middle_macros)   2
set target(west_orient)     MY
set target(east_orient)     R0
set target(middle_orients)  {R0 MY}
set target(middle_offset)   0.1
set target(pin_clearance)   5.0
set target(halo_x)          1.08
set target(halo_y)          0.54
set target(chains)          4
set target(chain_max)       1500

set macro_master fakeregfile_128x64
set scan_master  SDFH*

# ===========================================================================
# Input
# ===========================================================================

set input $::env(FLOORPLAN_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $input
}

set failures 0
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# A DEF has no core of its own: read back, its core is the rows' bounding
# box, which the cut rows beside the macros make too narrow. The flow's
# setting stands in for it.
if {[file extension $input] ne ".odb" && [info exists ::env(CORE_AREA)]} {
    lassign [lmap value $::env(CORE_AREA) {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set core [odb::Rect $x0 $y0 $x1 $y1]
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc result {name ok figure} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-26s %-5s %s" $name [expr {$ok ? "pass" : "FAIL"}] $figure]
}

proc area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# ===========================================================================
# Outline and utilization
# ===========================================================================

set points [[$block getDieAreaPolygon] getPoints]
set corners [expr {[llength $points] - ([lindex $points 0] eq [lindex $points end])}]
result "outline" [expr {$corners == 4 && [$die dx] > 0 && [$die dy] > 0}] \
    [format "%.3f x %.3f um, %d corners" [um [$die dx]] [um [$die dy]] $corners]

set cells 0.0
set taps 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set taps [expr {$taps + [area $master]}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cells [expr {$cells + [area $master]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cells + $taps + $macro_area) / $core_area}]
set figure [format "%.1f%% (cells %.0f, taps %.0f, macros %.0f of %.0f um2), target %.0f +/- %.0f" \
    $utilization $cells $taps $macro_area $core_area $target(utilization) $target(utilization_tol)]
if {[info exists ::env(FLOORPLAN_PLACED)] && !$::env(FLOORPLAN_PLACED)} {
    puts [format "%-26s %-5s %s" utilization note "$figure at placement; after it, reported only"]
} else {
    result "utilization" [expr {abs($utilization - $target(utilization)) <= $target(utilization_tol)}] $figure
}

# ===========================================================================
# Pins
# ===========================================================================

set off_edge {}
set off_layer {}
set supply_off {}
set signal_pins 0
foreach port [$block getBTerms] {
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    if {!$supply} {
        incr signal_pins
    }
    set shapes 0
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne $target(supply_layer)} {
                    lappend supply_off "[$port getName] $layer"
                }
            } else {
                if {[$box yMax] != [$die yMax]} {
                    lappend off_edge [$port getName]
                }
                if {$layer ni $target(pin_layers)} {
                    lappend off_layer "[$port getName] $layer"
                }
            }
        }
    }
    if {!$shapes} {
        lappend off_edge "[$port getName] (unplaced)"
    }
}
set off_edge [lsort -unique $off_edge]
result "pins on north edge" [expr {$signal_pins > 0 && ![llength $off_edge]}] \
    "$signal_pins signal pins, [llength $off_edge] elsewhere [lrange $off_edge 0 4]"
result "pin layer" [expr {![llength $off_layer]}] \
    "[join $target(pin_layers)], [llength $off_layer] on other layers [lrange $off_layer 0 4]"
result "supply pins" [expr {![llength $supply_off]}] \
    "$target(supply_layer), [llength $supply_off] shapes on other layers [lrange $supply_off 0 4]"

# ===========================================================================
# Macros
# ===========================================================================

# Side of a macro that holds its signal pins, from the placed pin shapes
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND}} {
            continue
        }
        set shape [$pin getBBox]
        set sum [expr {$sum + ([$shape xMin] + [$shape xMax]) / 2.0}]
        incr count
    }
    if {!$count} {
        return none
    }
    expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}
}

# Columns: three macros at each side of the core, flush with its west or
# east edge (within one M5 pitch of the track step), each column's pins
# facing the datapath; the other two stand between the columns on the
# core's south edge. Every macro's pins face free core: the strip of
# pin_clearance in front of its pin edge lies inside the core and touches no
# other macro, so that each macro has a clear path to its slice.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
    }
}
set edge_tolerance [ord::microns_to_dbu 0.1]
set clearance [ord::microns_to_dbu $target(pin_clearance)]
set west {}
set east {}
set middle {}
set stack {}
set wrong {}
set blocked {}
set lowest [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set facing [pin_side $inst]
    if {[$box xMin] - [$core xMin] <= $edge_tolerance} {
        lappend west [$box xMin]
        if {$orient ne $target(west_orient) || $facing ne "east"} {
            lappend wrong "[$inst getName] $orient pins $facing"
        }
    } elseif {[$core xMax] - [$box xMax] <= $edge_tolerance} {
        lappend east [$box xMin]
        if {$orient ne $target(east_orient) || $facing ne "west"} {
            lappend wrong "[$inst getName] $orient pins $facing"
        }
    } else {
        lappend middle [$box yMin]
        lappend stack [list [$box yMin] $inst]
    }
    # The strip in front of the pins
    if {$facing eq "east"} {
        set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
    } else {
        set strip [list [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]]
    }
    lassign $strip x0 y0 x1 y1
    set clear [expr {$facing ne "none" && $x0 >= [$core xMin] && $x1 <= [$core xMax]}]
    foreach other $macros {
        set area [$other getBBox]
        if {$other ne $inst && $x0 < [$area xMax] && [$area xMin] < $x1 && $y0 < [$area yMax] && [$area yMin] < $y1} {
            set clear 0
        }
    }
    if {!$clear} {
        lappend blocked "[$inst getName] $orient pins $facing"
    }
}
set middle_south [expr {[llength $middle] && [tcl::mathfunc::min {*}$middle] == $lowest}]
set columns [expr {[llength $west] == $target(column_macros) && [llength $east] == $target(column_macros) &&
                   [llength $middle] == $target(middle_macros) && $middle_south &&
                   [llength [lsort -unique $west]] == 1 && [llength [lsort -unique $east]] == 1 &&
                   [llength $macros] == $target(macros)}]
result "macro columns" $columns \
    "[llength $macros] macros: [llength $west] in the west column, [llength $east] in the east, [llength $middle] between them [expr {$middle_south ? "on the south edge" : "off the south edge"}]"
result "macro orientation" [expr {[llength $macros] && ![llength $wrong] && ![llength $blocked]}] \
    "west column $target(west_orient), east column $target(east_orient), pins to the datapath, $target(pin_clearance) um clear in front of every macro's pins; [llength $wrong] wrong [lrange $wrong 0 3], [llength $blocked] blocked [lrange $blocked 0 3]"

# Middle macros stacked on the core's centre line, the lower one's pins
# facing west and the upper one's east
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_offset [ord::microns_to_dbu $target(middle_offset)]
set stacked {}
set previous_top ""
set middle_ok [expr {[llength $stack] == [llength $target(middle_orients)]}]
foreach entry [lsort -integer -index 0 $stack] orient $target(middle_orients) {
    set inst [lindex $entry 1]
    if {$inst eq ""} {
        continue
    }
    set box [$inst getBBox]
    set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - $centre}]
    lappend stacked [format "%s %s pins %s %.3f um off the centre line" \
        [$inst getName] [$inst getOrient] [pin_side $inst] [ord::dbu_to_microns [expr {round($offset)}]]]
    if {[$inst getOrient] ne $orient || abs($offset) > $middle_offset ||
        ($previous_top ne "" && [$box yMin] < $previous_top)} {
        set middle_ok 0
    }
    set previous_top [$box yMax]
}
result "middle macros" $middle_ok \
    "stacked $target(middle_orients) from the south, within $target(middle_offset) um of the centre line; [join $stacked {, }]"

# Keep-out: no cell inside a macro's halo
set halo_x [ord::microns_to_dbu $target(halo_x)]
set halo_y [ord::microns_to_dbu $target(halo_y)]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo_x && [$box xMin] < [$keepout xMax] + $halo_x &&
            [$box yMax] > [$keepout yMin] - $halo_y && [$box yMin] < [$keepout yMax] + $halo_y} {
            lappend intruders [$inst getName]
        }
    }
}
set figure "$target(halo_x) x $target(halo_y) um, [llength $intruders] cells inside [lrange $intruders 0 3]"
if {[info exists ::env(FLOORPLAN_LEGAL)] && !$::env(FLOORPLAN_LEGAL)} {
    puts [format "%-26s %-5s %s" "macro keep-out" note "$figure before legalization; judged on legal placements only"]
} else {
    result "macro keep-out" [expr {![llength $intruders]}] $figure
}

# ===========================================================================
# Routing layers
# ===========================================================================

set bottom [[$tech findLayer $target(bottom_layer)] getRoutingLevel]
set top    [[$tech findLayer $target(top_layer)] getRoutingLevel]
set settings {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} {
        lappend settings "$name unset"
        continue
    }
    set level [[$tech findLayer $::env($name)] getRoutingLevel]
    if {$level < $bottom || $level > $top} {
        lappend settings "$name $::env($name)"
    }
}
# Layers of a routed net, from its wire's path segments; 12 is the
# decoder's end of the wire.
proc wire_layers {wire} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {![catch {$decoder getLayer} layer] && $layer ne "NULL"} {
            lappend layers $layer
        }
    }
    return [lsort -unique $layers]
}

proc above {layer top} {
    expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top}
}

set high {}
foreach net [$block getNets] {
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set layers [wire_layers $wire]
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                lappend layers [$shape getTechLayer]
            }
        }
    }
    foreach layer [lsort -unique $layers] {
        if {[above $layer $top]} {
            lappend high [$net getName]
            break
        }
    }
}
set high [lsort -unique $high]
result "routing layers" [expr {![llength $settings] && ![llength $high]}] \
    "$target(bottom_layer) to $target(top_layer); settings [expr {[llength $settings] ? $settings : "within"}], [llength $high] nets above"

# ===========================================================================
# Scan chains
# ===========================================================================

proc is_scan {inst} {
    string match $::scan_master [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Loads of a net, through buffers and inverters: {pin ...} of other cells and {port NAME} of outputs
proc loads_of {net {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 32} {
        return $found
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend found {*}[loads_of [$out getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend found [list pin $pin]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            lappend found [list port [$port getName]]
        }
    }
    return $found
}

# Where a net comes from, through buffers, inverters and clock gates:
# port:NAME, flop:NAME or "" for logic.
proc source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    return "port:[$port getName]"
                }
            }
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_scan $inst]} {
            return "flop:[$inst getName]"
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
set clock_of {}
set bad_enable {}
foreach inst [$block getInsts] {
    if {[is_scan $inst]} {
        lappend flops $inst
        dict set clock_of [$inst getName] [source_of [[$inst findITerm CLK] getNet]]
        if {[source_of [[$inst findITerm SE] getNet]] ne "port:scan_en"} {
            lappend bad_enable [$inst getName]
        }
    }
}

# Synchronizer first stages: D from a flop of another clock
set first_stages {}
foreach inst $flops {
    set root [source_of [[$inst findITerm D] getNet]]
    if {[string match flop:* $root] &&
        [dict get $clock_of [string range $root 5 end]] ne [dict get $clock_of [$inst getName]]} {
        lappend first_stages [$inst getName]
    }
}

set chained {}
set chain_faults {}
set end_faults {}
set lengths {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out "scan_out\[$chain\]"
    if {$port eq "NULL" || [$block findBTerm $out] eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        continue
    }
    set net [$port getNet]
    set members {}
    set ended 0
    while {!$ended} {
        set next {}
        foreach load [loads_of $net] {
            lassign $load kind item
            if {$kind eq "port" && $item eq $out} {
                set ended 1
            } elseif {$kind eq "pin" && [[$item getMTerm] getName] eq "SI" && [is_scan [$item getInst]]} {
                lappend next [$item getInst]
            }
        }
        if {$ended && [llength $next]} {
            lappend chain_faults "chain $chain reaches its output and [llength $next] flops at once"
            break
        }
        if {$ended} {
            break
        }
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain breaks after [llength $members] flops ([llength $next] next)"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $chained [$flop getName]]} {
            lappend chain_faults "chain $chain meets [$flop getName] twice"
            break
        }
        dict set chained [$flop getName] $chain
        lappend members $flop
        set net [[$flop findITerm QN] getNet]
    }
    set clocks [lsort -unique [lmap flop $members {dict get $clock_of [$flop getName]}]]
    lappend lengths [llength $members]
    if {[llength $members] > $target(chain_max)} {
        lappend chain_faults "chain $chain holds [llength $members] flops"
    }
    if {[llength $clocks] != 1 || ![string match port:* [lindex $clocks 0]]} {
        lappend chain_faults "chain $chain has clocks {$clocks}"
    }
    if {[llength $members] && [lindex $members end] in $first_stages} {
        lappend end_faults "chain $chain ends on [[lindex $members end] getName]"
    }
}
set unchained [expr {[llength $flops] - [dict size $chained]}]
result "scan chains" [expr {![llength $chain_faults] && [llength $lengths] == $target(chains)}] \
    "[llength $lengths] chains of [join $lengths {, }] flops, at most $target(chain_max), one clock each [lrange $chain_faults 0 3]"
result "full scan" [expr {[llength $flops] > 0 && $unchained == 0 && ![llength $bad_enable]}] \
    "[llength $flops] scan flops, $unchained outside the chains, [llength $bad_enable] with SE off scan_en"
result "chain ends" [expr {![llength $end_faults]}] \
    "[llength $first_stages] synchronizer first stages, [llength $end_faults] at a chain's end [lrange $end_faults 0 3]"

# ===========================================================================
# Verdict
# ===========================================================================

if {$failures} {
    puts "floorplan check: FAIL ($failures targets)"
    exit 1
}
puts "floorplan check: pass"
