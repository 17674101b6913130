# ---------------------------------------------------------------------------
# place.tcl: places, clocks and stitches the cells of the patch
# ---------------------------------------------------------------------------
# Sourced by eco.tcl after patch.tcl, which leaves eco_added, eco_touched and
# eco_registers. Every cell of the start layout stays where it is.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock domain of a clock net, through buffers, inverters and clock gates:
# the port's name, or "" for logic
proc eco_clock_root {net {gated 0}} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list [$port getName] $gated]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# The flop that a data net comes from through buffers and inverters, or ""
proc eco_data_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Scan flops that a net reaches at SI through buffers
proc eco_scan_loads {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
            lappend found [list $inst $net]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[eco_scan_loads $out]
            }
        }
    }
    return $found
}

# Flops of the start layout by domain
set eco_new_flops {}
set domain_of {}
foreach inst $eco_added {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend eco_new_flops $inst
    }
}
set old_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $eco_new_flops} {
        lassign [eco_clock_root [[$inst findITerm CLK] getNet]] root gated
        if {$root eq ""} {
            continue
        }
        dict set domain_of [$inst getName] $root
        lappend old_flops $inst
    }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Each new cell goes to the mean of the pins it connects to, ports and
# placed cells alike, leaving out nets of more than 16 pins (clock, shift
# enable, resets). Cells that connect only to new cells follow after them.
# A select in front of a register's old next state stands at the register,
# since the old cone's path runs through it.
proc eco_pins_centre {inst placed} {
    set x 0
    set y 0
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set others [$net getITerms]
        if {[llength $others] > 16} {
            continue
        }
        foreach other $others {
            set cell [$other getInst]
            if {$cell ne $inst && [dict exists $placed $cell]} {
                lassign [dict get $placed $cell] cell_x cell_y
                set x [expr {$x + $cell_x}]
                set y [expr {$y + $cell_y}]
                incr count
            }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# Cells named in fixed keep the place given there.
proc eco_spread {cells fixed} {
    set block [ord::get_db_block]
    set placed $fixed
    foreach inst [$block getInsts] {
        if {$inst ni $cells && [$inst isPlaced]} {
            dict set placed $inst [eco_centre $inst]
        }
    }
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $cells {
            if {[dict exists $fixed $inst]} {
                continue
            }
            set centre [eco_pins_centre $inst $placed]
            if {[llength $centre]} {
                dict set placed $inst $centre
            }
        }
    }
    set core [$block getCoreArea]
    foreach inst $cells {
        if {![dict exists $placed $inst]} {
            error "eco place: [$inst getName] connects to nothing placed"
        }
        lassign [dict get $placed $inst] x y
        set master [$inst getMaster]
        set x [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
        set y [expr {max([$core yMin], min($y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

set fixed {}
dict for {inst register} $eco_anchors {
    dict set fixed $inst [eco_centre $register]
}
eco_spread $eco_added $fixed

# ---------------------------------------------------------------------------
# Nearest copy of each old signal
# ---------------------------------------------------------------------------
# A new input on an old signal takes the nearest of the nets that buffers
# copy it to, so that a port keeps its input buffer and a flop's loaded
# output is not loaded further. The nets reached through old buffers alone
# carry the same value; the patch's own buffers are left out, or a buffer
# could take its own output.
proc eco_copies {net} {
    set found [list $net]
    set index 0
    while {$index < [llength $found]} {
        set current [lindex $found $index]
        incr index
        foreach term [$current getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match eco11_* [$inst getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && $out ni $found && [$out getSigType] ne "CLOCK"} {
                    lappend found $out
                }
            }
        }
    }
    return $found
}

proc eco_driver_centre {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [eco_centre [$term getInst]]
        }
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

# An input port that nothing read before gets a buffer beside its pin, as
# the flow gave every other port
proc eco_port_buffer {net} {
    set port [lindex [$net getBTerms] 0]
    if {$port eq "" || [$port getIoType] ne "INPUT"} {
        error "eco place: [$net getName] has no copy to take and is no input port"
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$port getName] _]
    set buffer [eco_create "eco11_input_$name" BUFx2_ASAP7_75t_R]
    set inner [odb::dbNet_create [ord::get_db_block] "eco11_input_${name}_net"]
    eco_connect $buffer A $net
    eco_connect $buffer Y $inner
    set box [$port getBBox]
    $buffer setLocation [expr {max([$box xMax], [[[ord::get_db_block] getCoreArea] xMin])}] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $inner
}

set switched 0
foreach inst [lrange $eco_added 0 end] {
    lassign [eco_centre $inst] x y
    foreach term [$inst getITerms] {
        set net [$term getNet]
        set pin [[$term getMTerm] getName]
        if {$net eq "NULL" || ![$term isInputSignal] || $pin in {CLK SE SI}
                || [string match eco11_* [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set best {}
        foreach copy [eco_copies $net] {
            if {[llength [$copy getBTerms]]} {
                continue
            }
            lassign [eco_driver_centre $copy] copy_x copy_y
            set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $copy]
            }
        }
        if {![llength $best]} {
            set best [list 0 [eco_port_buffer $net]]
        }
        set copy [lindex $best 1]
        if {$copy ne $net} {
            eco_connect $inst $pin $copy
            incr switched
        }
    }
}
puts "eco place: $switched inputs moved to a nearer copy of their signal"

# Old cells that nothing reads any more
set eco_swept [eco_sweep [lsort -unique $eco_touched]]
puts "eco place: [llength $eco_swept] cells swept"
foreach name [lsort $eco_swept] {
    puts "eco swept: $name"
}

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# A new flop takes the nearest leaf of its domain's tree: a net that a tree
# buffer drives straight to flops, with no clock gate on the way, and none
# of whose flops face the PHY. A leaf takes eight new flops while another
# leaf is left, and each moves among its leaf's sinks, so that its clock
# wire stays short.
# Flops that a data net reaches at D through buffers, inverters and the
# delay cells in front of the receive registers
proc eco_data_loads {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master] && [[$term getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[eco_data_loads $out]
            }
        }
    }
    return $found
}

set phy [$block findInst u_phy]
set facing {}
foreach term [$phy getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    if {[$term isOutputSignal]} {
        foreach flop [eco_data_loads $net] {
            dict set facing [$flop getName] 1
        }
    } else {
        set source [eco_data_source $net]
        if {$source ne ""} {
            dict set facing [$source getName] 1
        }
    }
}
set leaves {}
set barred {}
foreach inst $old_flops {
    set net [[$inst findITerm CLK] getNet]
    lassign [eco_clock_root $net] root gated
    if {$gated} {
        continue
    }
    if {[dict exists $facing [$inst getName]]} {
        dict set barred [$net getName] 1
    }
    dict set leaves [$net getName] $root
}
puts "eco clock: [dict size $facing] flops face the PHY, [dict size $barred] leaves barred"
# Mean place of the loads of a net, other than one cell (or that cell's own
# place if it has none)
proc eco_sinks_centre {net except} {
    set x 0
    set y 0
    set count 0
    foreach term [$net getITerms] {
        if {![$term isOutputSignal] && [$term getInst] ne $except} {
            lassign [eco_centre [$term getInst]] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
            incr count
        }
    }
    if {!$count} {
        return [eco_centre $except]
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}
proc eco_leaf_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}
set taken {}
foreach inst $eco_new_flops {
    set root [[[$inst findITerm CLK] getNet] getName]
    lassign [eco_centre $inst] x y
    set best {}
    foreach limit {8 1000000} {
        dict for {name domain} $leaves {
            if {$domain ne $root || [dict exists $barred $name]
                    || ([dict exists $taken $name] && [dict get $taken $name] >= $limit)} {
                continue
            }
            set driver [eco_leaf_driver [$block findNet $name]]
            if {$driver eq ""} {
                continue
            }
            lassign [eco_centre $driver] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $name]
            }
        }
        if {[llength $best]} {
            break
        }
    }
    if {![llength $best]} {
        error "eco clock: no leaf of $root for [$inst getName]"
    }
    set leaf [$block findNet [lindex $best 1]]
    eco_connect $inst CLK $leaf
    dict incr taken [lindex $best 1]
    dict set domain_of [$inst getName] $root
    dict set fixed $inst [eco_sinks_centre $leaf $inst]
    puts [format "eco clock: %-48s %s (%.1f um)" [$inst getName] [lindex $best 1] [expr {[lindex $best 0] / double($units)}]]
}

# The new flops move among the sinks of their leaves, and the other new
# cells follow them
eco_spread $eco_added $fixed

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Each new flop, or synchronizer pair, goes into the chain of its domain
# after the nearest old flop. A pair keeps its second stage right behind the
# first, and no insertion follows a first stage.
set link_master BUFx2_ASAP7_75t_R
set links 0
proc eco_link {from to_inst} {
    set buffer [eco_create "eco11_scan_link[incr ::links]" $::link_master]
    set net [odb::dbNet_create [ord::get_db_block] "eco11_scan_net$::links"]
    eco_connect $buffer A $from
    eco_connect $buffer Y $net
    eco_connect $to_inst SI $net
    lassign [eco_centre $to_inst] x y
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] [expr {$y - [[$to_inst getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
}

proc eco_first_stage {inst} {
    set source [eco_data_source [[$inst findITerm D] getNet]]
    if {$source eq "" || ![dict exists $::domain_of [$source getName]]} {
        return 0
    }
    expr {[dict get $::domain_of [$source getName]] ne [dict get $::domain_of [$inst getName]]}
}

set firsts {}
foreach inst $old_flops {
    if {[eco_first_stage $inst]} {
        dict set firsts [$inst getName] 1
    }
}

# The chain of a flop: its scan output port, followed through the chain
proc eco_chain_of {inst} {
    for {set step 0} {$step < 4000} {incr step} {
        set net [[$inst findITerm QN] getNet]
        set next [eco_scan_loads $net]
        if {[llength $next] == 1} {
            set inst [lindex $next 0 0]
            continue
        }
        set nets [list $net]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach port [$net getBTerms] {
                if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} {
                    return $chain
                }
            }
            foreach term [$net getITerms] {
                if {![$term isOutputSignal] && [regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
                    lappend nets [[[$term getInst] findITerm Y] getNet]
                }
            }
        }
        error "eco scan: the chain through [$inst getName] reaches no scan output"
    }
    error "eco scan: no end to the chain through [$inst getName]"
}

set inserted {}
set units_to_stitch {}
set seconds {}
foreach inst $eco_new_flops {
    if {[eco_first_stage $inst]} {
        set second ""
        foreach other $eco_new_flops {
            if {[eco_data_source [[$other findITerm D] getNet]] eq $inst} {
                set second $other
            }
        }
        if {$second eq ""} {
            error "eco scan: no second stage behind [$inst getName]"
        }
        lappend units_to_stitch [list $inst $second]
        lappend seconds $second
    }
}
foreach inst $eco_new_flops {
    if {$inst ni $seconds && ![eco_first_stage $inst]} {
        lappend units_to_stitch [list $inst]
    }
}

# Each unit joins the old flop nearest to it; units that join the same flop
# form one run, in the order found
set runs {}
foreach unit $units_to_stitch {
    set first [lindex $unit 0]
    set domain [dict get $domain_of [$first getName]]
    lassign [eco_centre $first] x y
    set best {}
    foreach inst $old_flops {
        if {[dict get $domain_of [$inst getName]] ne $domain || [dict exists $firsts [$inst getName]]} {
            continue
        }
        lassign [eco_centre $inst] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            if {[llength [eco_scan_loads [[$inst findITerm QN] getNet]]] == 1} {
                set best [list $distance $inst]
            }
        }
    }
    if {![llength $best]} {
        error "eco scan: no chain of $domain near [$first getName]"
    }
    dict lappend runs [lindex $best 1] {*}$unit
}

# A run enters through a buffer, which gives its first SI a net of its own;
# the links inside it and its exit are new nets, which repair may pad
dict for {after run} $runs {
    lassign [lindex [eco_scan_loads [[$after findITerm QN] getNet]] 0] next_flop next_net
    [$next_flop findITerm SI] disconnect
    lappend eco_touched [$next_net getName]
    eco_link $next_net [lindex $run 0]
    for {set index 1} {$index < [llength $run]} {incr index} {
        eco_connect [lindex $run $index] SI [eco_output_net [lindex $run [expr {$index - 1}]] QN]
    }
    eco_connect $next_flop SI [eco_output_net [lindex $run end] QN]
    foreach inst $run {
        eco_connect $inst SE [[$after findITerm SE] getNet]
    }
    set chain [eco_chain_of [lindex $run end]]
    dict incr inserted $chain [llength $run]
    puts [format "eco scan: %2d flops after %s, chain %s" [llength $run] [$after getName] $chain]
}

# Chain lengths: the start layout's stitch record plus the flops inserted
# here, in the stitch step's words, for the scan check
foreach line [split [read [set file [open $::env(ECO_STITCH_LOG)]]] \n] {
    if {[regexp {scan stitch: chain (\d+) \((\S+)\) holds (\d+) flops} $line -> chain clock count]} {
        set added [expr {[dict exists $inserted $chain] ? [dict get $inserted $chain] : 0}]
        set total [expr {$count + $added}]
        puts "scan stitch: chain $chain ($clock) holds $total flops"
        if {$total > $::env(SCAN_MAX_FLOPS)} {
            error "eco scan: chain $chain holds $total flops, over $::env(SCAN_MAX_FLOPS)"
        }
        dict unset inserted $chain
    }
}
close $file
if {[dict size $inserted]} {
    error "eco scan: chains [dict keys $inserted] are not in the start layout's stitch record"
}

# ---------------------------------------------------------------------------
# Legalisation
# ---------------------------------------------------------------------------
# The start layout's cells are locked while the new ones are legalised.
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $eco_added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
