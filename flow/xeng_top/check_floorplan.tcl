# ---------------------------------------------------------------------------
# check_floorplan.tcl: xeng_top floorplan targets on a placed layout
# ---------------------------------------------------------------------------
# Reads FLOORPLAN_INPUT, a database or a DEF. A DEF takes the LEF files of
# FLOORPLAN_LEFS, or else the flow's. Exits 1 when any target is missed or
# cannot be measured.

# ===========================================================================
# Targets
# ===========================================================================

set target(aspect)          1.5
set target(aspect_tol)      0.05
set target(phy_centre_tol)  1.0
set target(north_edge_tol)  2.16
set target(phy_keepout)     10.0
set target(channel_max)     12.0
set target(pin_room_min)    4.0
set target(west_end_max)    60.0
set target(crossing_min)    30.0
set target(rows_min)        20.0
set target(south_edge_tol)  2.16
set target(signal_top)      M7
set target(supply_layers)   {M8 M9}

set phy_master  serdes_x4
set bank_master fakeram_256x128
set corr_master xeng_corr

# ===========================================================================
# Input
# ===========================================================================

set input $::env(FLOORPLAN_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    if {[info exists ::env(FLOORPLAN_LEFS)]} {
        set lefs $::env(FLOORPLAN_LEFS)
    } else {
        set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
    }
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $input
}

set failures 0
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc result {name ok figure} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-28s %-5s %s" $name [expr {$ok ? "pass" : "FAIL"}] $figure]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

# Gap between two boxes along x and y, negative where they overlap
proc box_gaps {a b} {
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    return [list $gap_x $gap_y]
}

# Side of a macro that holds its signal pins, from the placed pin shapes
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) > abs($dy)} {
        return [expr {$dx < 0 ? "west" : "east"}]
    }
    return [expr {$dy < 0 ? "south" : "north"}]
}

set die [$block getDieArea]
set phys  [instances_of $phy_master]
set banks [instances_of $bank_master]
set corrs [instances_of $corr_master]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
result "macros found" [expr {[llength $phys] == 1 && [llength $banks] == 8 && [llength $corrs] == 4}] \
    "[llength $phys] PHY, [llength $banks] banks, [llength $corrs] partitions"
if {[llength $phys] != 1 || [llength $corrs] == 0} {
    puts "floorplan check: FAIL (macros missing)"
    exit 1
}
set phy [lindex $phys 0]
set phy_box [$phy getBBox]

# ===========================================================================
# Die
# ===========================================================================

set width  [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
result "die aspect" [expr {abs($aspect - $target(aspect)) <= $target(aspect_tol)}] \
    [format "%.2f x %.2f um, %.3f" $width $height $aspect]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {BLOCK CORE_SPACER}} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
result "top utilization" [expr {$row_area > 0}] \
    [format "%.0f um2 of cells in %.0f um2 of rows, %.1f%%" $cell_area $row_area \
        [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]]

# ===========================================================================
# PHY
# ===========================================================================

set phy_offset [um [expr {([$phy_box xMin] + [$phy_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
set phy_north  [um [expr {[$die yMax] - [$phy_box yMax]}]]
set phy_pins   [pin_side $phy]
result "PHY on north edge" [expr {abs($phy_offset) <= $target(phy_centre_tol) &&
                                   $phy_north <= $target(north_edge_tol) && $phy_pins eq "south"}] \
    [format "centre %+.3f um, %.2f um from edge, pins %s" $phy_offset $phy_north $phy_pins]

# Keep-out: no instance inside the PHY box grown on every side
set nearest 1e9
set intruders {}
foreach inst [$block getInsts] {
    if {$inst eq $phy} {
        continue
    }
    lassign [box_gaps [$inst getBBox] $phy_box] gap_x gap_y
    set gap [um [expr {max($gap_x, $gap_y)}]]
    set nearest [expr {min($nearest, $gap)}]
    if {$gap < $target(phy_keepout) - 0.001} {
        lappend intruders [$inst getName]
    }
}
result "PHY keep-out" [expr {[llength $intruders] == 0}] \
    [format "nearest instance %.2f um, %d inside %s um %s" $nearest [llength $intruders] \
        $target(phy_keepout) [lrange $intruders 0 4]]

# Signal routing over the PHY: every signal layer is blocked above the pin
# strip, and no signal wire lies inside the PHY but in that strip.
set pin_top [$phy_box yMin]
foreach iterm [$phy getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
        set pin_top [expr {max($pin_top, [[$iterm getBBox] yMax])}]
    }
}
set strip_top [expr {$pin_top + [ord::microns_to_dbu 0.5]}]
set top_level [[$tech findLayer $target(signal_top)] getRoutingLevel]
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
        continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] <= [$phy_box xMin] && [$box xMax] >= [$phy_box xMax] &&
            [$box yMin] <= $strip_top && [$box yMax] >= [$phy_box yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_layers [$layer getName]
    }
}
set over_phy {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        lassign [box_gaps $shape $phy_box] gap_x gap_y
        if {$gap_x < 0 && $gap_y < 0 && [$shape yMax] > $strip_top} {
            lappend over_phy [$net getName]
            break
        }
    }
}
result "no signal over PHY" [expr {[llength $open_layers] == 0 && [llength $over_phy] == 0}] \
    "unblocked layers: [expr {[llength $open_layers] ? $open_layers : {none}}],\
     nets over it: [llength $over_phy] [lrange $over_phy 0 4]"

# ===========================================================================
# Ports
# ===========================================================================

# Supply pins are the bumps on the mesh and are left out.
set off_west {}
set unplaced {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box dx] == 0} {
        lappend unplaced [$bterm getName]
    } elseif {[$box xMin] != [$die xMin]} {
        lappend off_west [$bterm getName]
    }
}
result "ports on west edge" [expr {[llength $off_west] == 0 && [llength $unplaced] == 0}] \
    "$signal_ports ports, [llength $off_west] off the west edge\
     [lrange $off_west 0 4], [llength $unplaced] unplaced [lrange $unplaced 0 4]"

# ===========================================================================
# Macros
# ===========================================================================

# Channels: the gap from each macro to the next one east in its band
set widest 0.0
set wide {}
foreach west_macro $macros {
    set west_box [$west_macro getBBox]
    set next ""
    set next_gap 1e12
    foreach east_macro $macros {
        set east_box [$east_macro getBBox]
        set overlap [expr {min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])}]
        set gap [expr {[$east_box xMin] - [$west_box xMax]}]
        if {$east_macro ne $west_macro && $gap >= 0 && $gap < $next_gap &&
            $overlap >= 0.5 * min([$west_box getDY], [$east_box getDY])} {
            set next $east_macro
            set next_gap $gap
        }
    }
    if {$next eq ""} {
        continue
    }
    set widest [expr {max($widest, [um $next_gap])}]
    if {[um $next_gap] > $target(channel_max)} {
        lappend wide "[$west_macro getName]-[$next getName]"
    }
}
result "channels" [expr {[llength $wide] == 0}] \
    [format "widest %.2f um, %d over %s um %s" $widest [llength $wide] $target(channel_max) $wide]

# Bank pins face a channel or the logic beyond the outer banks, never the
# core's edge or an abutting macro
set core [$block getCoreArea]
set blocked {}
foreach bank $banks {
    set side [pin_side $bank]
    set box  [$bank getBBox]
    if {$side eq "west"} {
        set room [um [expr {[$box xMin] - [$core xMin]}]]
    } elseif {$side eq "east"} {
        set room [um [expr {[$core xMax] - [$box xMax]}]]
    } else {
        lappend blocked "[$bank getName]:$side"
        continue
    }
    foreach other $macros {
        set other_box [$other getBBox]
        lassign [box_gaps $box $other_box] gap_x gap_y
        if {$other eq $bank || $gap_y >= 0} {
            continue
        }
        if {($side eq "west" && [$other_box xMax] <= [$box xMin]) ||
            ($side eq "east" && [$other_box xMin] >= [$box xMax])} {
            set room [expr {min($room, [um $gap_x])}]
        }
    }
    if {$room < $target(pin_room_min)} {
        lappend blocked "[$bank getName]:[format %.2f $room]"
    }
}
result "bank pins face logic" [expr {[llength $blocked] == 0}] \
    "[llength $banks] banks, [llength $blocked] with under $target(pin_room_min) um before their pins $blocked"

# West end: the rows west of the bank band, above the partitions, hold the
# APB block and the root of the clock tree
set band_west [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] xMin}]]
set corr_top  [tcl::mathfunc::max {*}[lmap corr $corrs {[$corr getBBox] yMax}]]
set west_cells 0.0
set west_rows  0.0
set strays {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $corr_top && [$box xMin] < $band_west} {
        set west_rows [expr {$west_rows + [um [expr {min([$box xMax], $band_west) - [$box xMin]}]] * [um [$box dy]]}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER} || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set west [expr {[$box xMax] <= $band_west && [$box yMin] >= $corr_top}]
    if {$west && ![string match TAPCELL* [$inst getName]]} {
        set west_cells [expr {$west_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {!$west && ([string match u_apb.* [$inst getName]] || [string match clk_root_delay_* [$inst getName]])} {
        lappend strays [$inst getName]
    }
}
set west_density [expr {$west_rows > 0 ? 100 * $west_cells / $west_rows : 100}]
result "west end" [expr {$west_rows > 0 && [llength $strays] == 0 && $west_density <= $target(west_end_max)}] \
    [format "%.0f um2 of cells in %.0f um2 of rows west of x %.2f um, %.1f%%; APB registers and clock root outside: %d %s" \
        $west_cells $west_rows [um $band_west] $west_density [llength $strays] [lrange $strays 0 3]]

# Partitions: one row on the south edge, all R0, pins north
set row_y   [[lindex $corrs 0] getBBox]
set bad_row {}
set corr_top 0
foreach corr $corrs {
    set box [$corr getBBox]
    set corr_top [expr {max($corr_top, [$box yMax])}]
    if {[$box yMin] != [$row_y yMin] || [$corr getOrient] ne "R0" || [pin_side $corr] ne "north" ||
        [um [expr {[$box yMin] - [$die yMin]}]] > $target(south_edge_tol)} {
        lappend bad_row "[$corr getName]:[$corr getOrient]:[pin_side $corr]"
    }
}
result "partition row" [expr {[llength $bad_row] == 0}] \
    [format "%d partitions at y %.2f um, %d out of row or not R0 with pins north %s" \
        [llength $corrs] [um [$row_y yMin]] [llength $bad_row] $bad_row]

# Crossing between the partitions and the PHY, and the rows below the
# keep-out within the PHY's span
set crossing [um [expr {[$phy_box yMin] - $corr_top}]]
set keepout_bottom [expr {[$phy_box yMin] - [ord::microns_to_dbu $target(phy_keepout)]}]
set rows_low  1e12
set rows_high 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$phy_box xMax] && [$box xMax] > [$phy_box xMin] &&
        [$box yMin] >= $corr_top && [$box yMax] <= $keepout_bottom} {
        set rows_low  [expr {min($rows_low, [$box yMin])}]
        set rows_high [expr {max($rows_high, [$box yMax])}]
    }
}
set rows_span [expr {$rows_high > $rows_low ? [um [expr {$rows_high - $rows_low}]] : 0.0}]
result "crossing" [expr {$crossing >= $target(crossing_min) && $rows_span >= $target(rows_min)}] \
    [format "%.2f um PHY to partitions, %.2f um of rows under the keep-out" $crossing $rows_span]

# ===========================================================================
# Layers
# ===========================================================================

# Signals and ports up to M7; M8 and M9 hold only the supply mesh
set high_signals {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            lappend high_signals [$net getName]
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_signals [$bterm getName]
            }
        }
    }
}
set mesh {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach layer_name $target(supply_layers) {
        set found 0
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
                        set found 1
                    }
                }
            }
        }
        if {!$found} {
            lappend mesh "$net_name/$layer_name"
        }
    }
}
set flow_top [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]
set flow_ok [expr {$flow_top ne "unset" && [$tech findLayer $flow_top] ne "NULL" &&
                   [[$tech findLayer $flow_top] getRoutingLevel] <= $top_level}]
result "routing layers" [expr {[llength $high_signals] == 0 && [llength $mesh] == 0 && $flow_ok}] \
    "flow top layer $flow_top, signals above $target(signal_top): [llength $high_signals]\
     [lrange $high_signals 0 4], supply mesh missing on: [expr {[llength $mesh] ? $mesh : {none}}]"

# VDDA stays apart from VDD, and lies only over the PHY
set vdda [$block findNet VDDA]
set vdda_outside 0
set vdda_shapes 0
if {$vdda ne "NULL"} {
    foreach swire [$vdda getSWires] {
        foreach sbox [$swire getWires] {
            incr vdda_shapes
            lassign [box_gaps $sbox $phy_box] gap_x gap_y
            if {$gap_x >= 0 || $gap_y >= 0 || [$sbox xMin] < [$phy_box xMin] || [$sbox xMax] > [$phy_box xMax] ||
                [$sbox yMin] < [$phy_box yMin] || [$sbox yMax] > [$phy_box yMax]} {
                incr vdda_outside
            }
        }
    }
}
result "VDDA apart" [expr {$vdda ne "NULL" && $vdda_shapes > 0 && $vdda_outside == 0}] \
    "$vdda_shapes shapes, $vdda_outside outside the PHY"

# Bumps: supply pins on the top supply layer, four of them on VDDA
set bump_counts {}
set bumps_ok 1
foreach net_name {VDD VSS VDDA} {
    set count 0
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr count
                if {[[$box getTechLayer] getName] ne [lindex $target(supply_layers) end]} {
                    set bumps_ok 0
                }
            }
        }
    }
    if {$count == 0 || ($net_name eq "VDDA" && $count != 4)} {
        set bumps_ok 0
    }
    lappend bump_counts "$net_name $count"
}
result "bumps" $bumps_ok [join $bump_counts ", "]

puts "floorplan check: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
