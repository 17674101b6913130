# ---------------------------------------------------------------------------
# scan_stitch.tcl: stitches the scan flops into chains by placement
# ---------------------------------------------------------------------------
# Runs after global placement. SCAN_DOMAINS gives each clock port its chains,
# as in "clk:0,1,2,3 pclk:4"; chain N runs from scan_in[N] to scan_out[N],
# each behind a buffer of SCAN_PORT_BUFFER (cell, input and output pin).
# A domain's flops are cut into equal vertical strips, one for each chain, and
# each strip is walked down its west half and back up its east half, so that a
# chain starts and ends near the north edge, where its pins are.

set block [ord::get_db_block]
set band [expr {round(2.16 * [$block getDbUnitsPerMicron])}]

# The cell output or input port that drives a net: {inst PIN}, {port NAME} or {}.
proc driver_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [list inst $pin]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [list port $port]
        }
    }
    return {}
}

# What a net comes from, through buffers, inverters and clock gates:
# port:NAME, flop:NAME, or "" for logic.
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind pin
        if {$kind eq "port"} {
            return "port:[$pin getName]"
        }
        if {$kind ne "inst"} {
            return ""
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return "flop:[$inst getName]"
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops whose D a net reaches through buffers and inverters alone.
proc flops_fed_by {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[flops_fed_by $out]
            }
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Bands of rows from north to south (or back), alternating east and west.
proc walk {flops band downward} {
    set rows {}
    foreach flop $flops {
        lassign [centre $flop] x y
        dict lappend rows [expr {$y / $band}] [list $x $flop]
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        foreach pair $row {
            lappend order [lindex $pair 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc net_at {block inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# Removes the buffers and tie cells that drove a net which nothing reads now.
proc drop_unread {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set pin [lindex [$net getITerms] 0]
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {![$pin isOutputSignal] || ![regexp {^(BUF|INV|HB|TIE)} $master]} {
            return
        }
        set input [expr {[string match TIE* $master] ? "NULL" : [[$inst findITerm A] getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Puts a buffer between a port and the chain, beside the port on the nearest
# row, as the flow did for the other ports before the chains existed.
proc buffer_port {block port name net_name} {
    lassign $::env(SCAN_PORT_BUFFER) cell input output
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block $net_name]
    set outer [$port getNet]
    if {[$port getIoType] eq "INPUT"} {
        foreach pin [$outer getITerms] {
            $pin disconnect
            $pin connect $inner
        }
        [$buffer findITerm $input] connect $outer
        [$buffer findITerm $output] connect $inner
    } else {
        $port disconnect
        $port connect $inner
        [$buffer findITerm $input] connect $outer
        [$buffer findITerm $output] connect $inner
    }

    set pin [$port getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
        set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $row_x [$box yMin]]
        }
    }
    $buffer setLocation [lindex $best 1] [lindex $best 2]
    $buffer setPlacementStatus PLACED
}

proc port_of {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan stitch: the design has no port $name"
    }
    return $port
}

# Flops by clock domain
set domains {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [source_of [[$inst findITerm CLK] getNet]]
    if {![string match port:* $root]} {
        error "scan stitch: the clock of [$inst getName] comes from no port"
    }
    set clock [string range $root 5 end]
    dict lappend domains $clock $inst
    dict set domain_of [$inst getName] $clock
}

# Synchronizers
# A first stage takes D from a flop of another domain. Its second stage
# follows it in the chain, so that it feeds nothing but that stage and no
# chain ends on it.
set second_of {}
set seconds {}
dict for {clock flops} $domains {
    foreach flop $flops {
        set root [source_of [[$flop findITerm D] getNet]]
        if {![string match flop:* $root] || [dict get $domain_of [string range $root 5 end]] eq $clock} {
            continue
        }
        set next [flops_fed_by [[$flop findITerm QN] getNet]]
        if {[llength $next] != 1} {
            error "scan stitch: synchronizer [$flop getName] feeds [llength $next] flops"
        }
        dict set second_of [$flop getName] [lindex $next 0]
        lappend seconds [lindex $next 0]
    }
}

# Chains
set total 0
set stitched 0
foreach entry $::env(SCAN_DOMAINS) {
    lassign [split $entry :] clock chains
    set chains [split $chains ,]
    if {![dict exists $domains $clock]} {
        error "scan stitch: no scan flop is clocked from $clock"
    }
    set flops {}
    foreach flop [dict get $domains $clock] {
        if {$flop ni $seconds} {
            lappend flops [list [lindex [centre $flop] 0] $flop]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set strips [llength $chains]

    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $flops [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
        set half [expr {[llength $members] / 2}]
        set west [lmap pair [lrange $members 0 [expr {$half - 1}]] { lindex $pair 1 }]
        set east [lmap pair [lrange $members $half end] { lindex $pair 1 }]
        set order {}
        foreach flop [concat [walk $west $band 1] [walk $east $band 0]] {
            lappend order $flop
            if {[dict exists $second_of [$flop getName]]} {
                lappend order [dict get $second_of [$flop getName]]
            }
        }

        set chain [lindex $chains $strip]
        set input [port_of $block "scan_in\[$chain\]"]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            $input connect $previous
        }
        foreach flop $order {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [net_at $block $flop QN]
        }

        # The RTL ties scan_out low until now; its tie cell and buffers go.
        set output [port_of $block "scan_out\[$chain\]"]
        set tied [$output getNet]
        if {$tied ne "NULL"} {
            $output disconnect
            drop_unread $tied
        }
        $output connect $previous
        buffer_port $block $input "scan_in_buffer_$chain" "scan_in_buffered_$chain"
        buffer_port $block $output "scan_out_buffer_$chain" "scan_out_buffered_$chain"

        puts "scan stitch: chain $chain ($clock) holds [llength $order] flops"
        if {[llength $order] > $::env(SCAN_MAX_FLOPS)} {
            error "scan stitch: chain $chain holds [llength $order] flops, over $::env(SCAN_MAX_FLOPS)"
        }
        incr total [llength $order]
        incr stitched
    }
}
global_connect
puts "scan stitch: $total flops in $stitched chains"
