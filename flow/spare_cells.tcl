# ---------------------------------------------------------------------------
# spare_cells.tcl: spare cell clusters on a routed, filled database
# ---------------------------------------------------------------------------
# The spare stage of either level. Every cell of the start keeps its place,
# size and name. For each region of the level's table (SPARE_REGIONS), the
# region's instances are found by their hierarchical names, split into as
# many parts as the region has clusters, and each cluster goes into the
# filler space nearest its part's centroid, outside the macros' halos, the
# blockages and the channels' mouths. A cluster holds two INVx1, a BUFx2 at
# SLVT and a BUFx4, a NAND2x1 at SLVT and one more, two NOR2x1, an AND2x2,
# an OR2x2, an XOR2x1, an AOI22x1, an OAI21x1, an HB1xp67 hold delay cell
# and one SDFHx1 scan flop, the rest at the region's threshold. Every input
# has a tie cell of its own cluster; outputs are open.
#
# The spare flop has D tied low, SE on the scan enable net of the flop it is
# stitched ahead of, and its clock on the nearest leaf of its domain that a
# tree buffer drives straight to flops, with only buffers up to the clock
# port and no flop there that faces the PHY or captures tu_sync. It is
# stitched into the nearest chain link of its domain whose upstream flop is
# no synchronizer stage. The cluster named by spare_reset_region also holds
# a DFFASRHQNx1, as the reset synchronizers use, with D tied low, SETN and
# RESETN tied high, on such a leaf and off the chains.
#
# Then the fillers under the new cells are removed, the new and the changed
# nets routed incrementally, and, with SPARE_HOLD_PASS = 1, the scan-input
# hold pass (flow/shift_hold.tcl) run on the extracted database. Every
# spare's clock is traced to its port again at the end, and the stage fails
# on a trace through anything but buffers. The holes are filled under the
# prefix SPARE_FILL_.
#
# Writes 5_5_spare.odb and .sdc, the spare list (5_5_spare.csv), the removed
# fillers (5_5_spare.removed_fillers) and the new chain lengths in the log,
# as the stitch step writes them. SPARE_FAULT = gated_leaf puts the first
# spare scan flop of clk on a gated leaf instead, and the trace check must
# fail.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/free_sites.tcl
source $flow_dir/shift_hold.tcl
source $::env(SPARE_REGIONS)

set block [ord::get_db_block]
set db    [ord::get_db]
set stem  [expr {[info exists ::env(SPARE_OUTPUT)] ? $::env(SPARE_OUTPUT) : "$::env(RESULTS_DIR)/5_5_spare"}]
set fault [expr {[info exists ::env(SPARE_FAULT)] ? $::env(SPARE_FAULT) : ""}]
set hold_pass [expr {[info exists ::env(SPARE_HOLD_PASS)] && $::env(SPARE_HOLD_PASS)}]

set dbu_per_um [$block getDbUnitsPerMicron]
proc um {dbu} {
    return [expr {double($dbu) / $::dbu_per_um}]
}

proc fail {message} {
    puts "spare cells: FAIL $message"
    error "spare cells: $message"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc master {base vt} {
    set found [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
    if {$found eq "NULL"} {
        fail "no master ${base}_ASAP7_75t_$vt"
    }
    return $found
}

# Threshold of a cell: R, L or SL, or "" for a cell that has none
proc threshold {inst} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        return $vt
    }
    return ""
}

# ===========================================================================
# Regions
# ===========================================================================
set fill_masters $::env(FILL_CELLS)
proc ordinary {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $::fill_masters [$master getName]] >= 0} {
        return 0
    }
    return [expr {![string match TAPCELL* [$master getName]]}]
}

# Instances of a region: names matching any of its patterns
proc region_cells {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                if {[ordinary $inst]} {
                    lappend found $inst
                }
                break
            }
        }
    }
    return $found
}

# Splits CELLS into COUNT parts of equal count along the longer side of
# their bounding box and returns each part's centroid {x y}.
proc part_centroids {cells count} {
    set points [lmap inst $cells {centre $inst}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set size [llength $points]
    set centroids {}
    for {set part 0} {$part < $count} {incr part} {
        set chunk [lrange $points [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
        set sx 0
        set sy 0
        foreach point $chunk {
            incr sx [lindex $point 0]
            incr sy [lindex $point 1]
        }
        lappend centroids [list [expr {$sx / [llength $chunk]}] [expr {$sy / [llength $chunk]}]]
    }
    return $centroids
}

# Zones where no spare goes: each macro with its halo, each blockage, and
# the mouths of the channels between macros
proc spare_zones {} {
    set block [ord::get_db_block]
    set halo  [ord::microns_to_dbu $::spare_halo]
    set mouth [ord::microns_to_dbu $::spare_mouth]
    set channel [ord::microns_to_dbu $::spare_channel_max]
    set zones {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach a $macros {
        foreach b $macros {
            lassign $a ax0 ay0 ax1 ay1
            lassign $b bx0 by0 bx1 by1
            # b east of a, overlapping in y: a channel running north-south
            set gap [expr {$bx0 - $ax1}]
            set low [expr {max($ay0, $by0)}]
            set high [expr {min($ay1, $by1)}]
            if {$gap > 0 && $gap <= $channel && $high > $low} {
                lappend zones [list $ax1 [expr {$low - $mouth}] $bx0 [expr {$high + $mouth}]]
            }
            # b north of a, overlapping in x: a channel running east-west
            set gap [expr {$by0 - $ay1}]
            set low [expr {max($ax0, $bx0)}]
            set high [expr {min($ax1, $bx1)}]
            if {$gap > 0 && $gap <= $channel && $high > $low} {
                lappend zones [list [expr {$low - $mouth}] $ay1 [expr {$high + $mouth}] $by0]
            }
        }
    }
    return $zones
}

# ===========================================================================
# Clock leaves
# ===========================================================================
# The driver of a net: an ITerm, or {port NAME}, or "".
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return ""
}

# The trace of a clock net to its port: {ok port steps}, where steps lists
# "net <- cell (master)" up to the port and ok is 1 when every driver on
# the way is a buffer.
proc clock_trace {net} {
    set steps {}
    set ok 1
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list 0 "" [concat $steps [list "[$net getName] <- nothing"]]]
        }
        if {[lindex $driver 0] eq "port"} {
            lappend steps "[$net getName] <- port [lindex $driver 1]"
            return [list $ok [lindex $driver 1] $steps]
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        lappend steps "[$net getName] <- [$inst getName] ($name)"
        if {[string match BUF* $name]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $name]} {
            set ok 0
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list 0 "" $steps]
        }
        if {$net eq "NULL"} {
            return [list 0 "" $steps]
        }
    }
    return [list 0 "" $steps]
}

# Registers that face the PHY (capture rx_* or launch tx_* with no register
# between) and the capture register of tu_sync, where the level has them
proc held_registers {} {
    set names {}
    set cells {}
    if {[llength [get_cells -quiet u_phy]]} {
        lappend cells {*}[get_fanout -from [get_pins u_phy/rx_*] -endpoints_only -only_cells]
        lappend cells {*}[get_fanin -to [get_pins u_phy/tx_*] -startpoints_only -only_cells]
    }
    if {[llength [get_ports -quiet tu_sync]]} {
        lappend cells {*}[get_fanout -from [get_ports tu_sync] -endpoints_only -only_cells]
    }
    foreach cell $cells {
        lappend names [[sta::sta_to_db_inst $cell] getName]
    }
    return [lsort -unique $names]
}

# Leaves: nets that a buffer or a clock gate drives and whose every load is
# a flop's clock pin. Each entry: {net port kind x y}, where x y is the
# centre of its loads and kind is "free" for a trace through buffers alone
# with no held load, "held" for such a trace with a held load, and "gated"
# for a trace through a clock gate.
proc clock_leaves {held} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [net_driver $net]
        if {$driver eq "" || [lindex $driver 0] eq "port"} {
            continue
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match ICG* $master]} {
            continue
        }
        set loads 0
        set flops 1
        set clear 1
        set sx 0
        set sy 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} {
                continue
            }
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]] ||
                [[$iterm getMTerm] getName] ne "CLK"} {
                set flops 0
                break
            }
            if {[lsearch -exact -sorted $held [$inst getName]] >= 0} {
                set clear 0
            }
            lassign [centre $inst] x y
            incr sx $x
            incr sy $y
            incr loads
        }
        if {!$flops || !$loads} {
            continue
        }
        lassign [clock_trace $net] ok port
        if {$port eq ""} {
            continue
        }
        set kind [expr {!$ok ? "gated" : ($clear ? "free" : "held")}]
        lappend leaves [list $net $port $kind [expr {$sx / $loads}] [expr {$sy / $loads}]]
    }
    return $leaves
}

# The leaf of clock PORT and KIND nearest (X, Y)
proc nearest_leaf {leaves port x y kind} {
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_port leaf_kind lx ly
        if {$leaf_port ne $port || $leaf_kind ne $kind} {
            continue
        }
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no $kind leaf of $port"
    }
    return $best
}

# ===========================================================================
# Scan links
# ===========================================================================
# The clock port of a flop, through buffers and clock gates
proc flop_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [lindex [clock_trace $net] 1]
}

# The flop or port that a scan input's net comes from, through buffers
# and inverters: {flop NAME}, {port NAME} or ""
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[lindex $driver 0] eq "port"} {
            return $driver
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match SDFH* $name]} {
            return [list flop [$inst getName]]
        }
        if {![regexp {^(BUF|INV|HB)} $name]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Scan flops of a domain that may take a spare ahead of them: SI driven
# from a flop or port, neither of them a synchronizer stage
proc link_candidates {port} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        if {[string match *sync* [$inst getName]] || [flop_domain $inst] ne $port} {
            continue
        }
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        set source [scan_source $net]
        if {$source eq "" || [string match *sync* [lindex $source 1]]} {
            continue
        }
        lappend found $inst
    }
    return $found
}

# The next stop of a chain from a flop's scan output net: {port INDEX},
# {flop INST} or "", searched through buffers and inverters, since the
# output also feeds the flop's functional loads
proc next_stop {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                    return [list port $index]
                }
            }
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    return [list flop [$iterm getInst]]
                }
                if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                    set out [[$iterm getInst] findITerm Y]
                    if {[$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return ""
}

# The chain that a flop's scan output reaches: the index of its scan_out
# port
proc chain_of {inst} {
    set start $inst
    for {set step 0} {$step < 4000} {incr step} {
        set stop [next_stop [[$inst findITerm QN] getNet]]
        if {$stop eq ""} {
            break
        }
        lassign $stop kind what
        if {$kind eq "port"} {
            return $what
        }
        set inst $what
    }
    fail "the chain from [$start getName] reaches no scan_out port"
}

# ===========================================================================
# The clusters
# ===========================================================================
# Cells of a cluster: {suffix base threshold}, where "region" stands for
# the region's threshold
set cluster_cells {
    {flop0 SDFHx1  region}
    {aoi0  AOI22x1 region}
    {xor0  XOR2x1  region}
    {oai0  OAI21x1 region}
    {and0  AND2x2  region}
    {or0   OR2x2   region}
    {buf1  BUFx4   region}
    {nand0 NAND2x1 SL}
    {nand1 NAND2x1 region}
    {nor0  NOR2x1  region}
    {nor1  NOR2x1  region}
    {buf0  BUFx2   SL}
    {hold0 HB1xp67 region}
    {inv0  INVx1   region}
    {inv1  INVx1   region}
}
set reset_flop {rflop0 DFFASRHQNx1 R}

set reach [ord::microns_to_dbu $spare_reach]
set held  [held_registers]
set leaves [clock_leaves $held]
set kinds [dict create free 0 held 0 gated 0]
foreach leaf $leaves {
    dict incr kinds [lindex $leaf 2]
}
puts "spare cells: [llength $held] held registers (PHY-facing and tu_sync capture); clock leaves: $kinds"
free_sites::init $fill_masters [spare_zones]
routing_setup
global_route -start_incremental

set spares    {}   ;# {inst region cluster leaf chain}
set touched   {}
set added     {}   ;# chain -> count
set area      0
set tie_count 0
set cluster_index 0
set rows      {}
foreach entry $spare_regions {
    lassign $entry region count port patterns
    set cells [region_cells $patterns]
    if {![llength $cells]} {
        fail "region $region: no instance matches $patterns"
    }
    set votes [dict create R 0 L 0 SL 0]
    foreach inst $cells {
        set vt [threshold $inst]
        if {$vt ne ""} {
            dict incr votes $vt
        }
    }
    set region_vt R
    foreach vt {L SL} {
        if {[dict get $votes $vt] > [dict get $votes $region_vt]} {
            set region_vt $vt
        }
    }
    set part 0
    foreach target [part_centroids $cells $count] {
        lassign $target tx ty
        set cluster "spare_${region}_$part"
        set members $cluster_cells
        if {$region eq $spare_reset_region} {
            set members [linsert $members 1 $reset_flop]
        }
        set placed {}
        foreach member $members {
            lassign $member suffix base vt
            if {$vt eq "region"} {
                set vt $region_vt
            }
            set inst [odb::dbInst_create $block [master $base $vt] ${cluster}_$suffix]
            free_sites::place $inst $tx $ty $reach
            lappend placed $inst
        }
        # Ties, one for each input, beside its cell
        foreach inst $placed {
            set name [[$inst getMaster] getName]
            set vt [threshold $inst]
            foreach mterm [[$inst getMaster] getMTerms] {
                set pin [$mterm getName]
                if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[string match SDFH* $name] && $pin in {SI SE}} {
                    continue
                }
                if {[string match {*DFF*} $name] || [string match SDFH* $name]} {
                    if {$pin eq "CLK"} {
                        continue
                    }
                }
                set high [expr {$pin in {SETN RESETN}}]
                set tie_vt [expr {$vt eq "SL" ? $region_vt : $vt}]
                set tie [odb::dbInst_create $block [master [expr {$high ? "TIEHIx1" : "TIELOx1"}] $tie_vt] \
                    "[$inst getName]_tie_$pin"]
                lassign [centre $inst] cx cy
                free_sites::place $tie $cx $cy $reach
                set net [odb::dbNet_create $block "[$inst getName]_$pin"]
                $net setSigType SIGNAL
                [$tie findITerm [expr {$high ? "H" : "L"}]] connect $net
                [$inst findITerm $pin] connect $net
                lappend placed $tie
                incr tie_count
            }
        }
        # Cluster figures
        set sx 0
        set sy 0
        foreach inst $placed {
            lassign [centre $inst] x y
            incr sx $x
            incr sy $y
            set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
        }
        set cx [expr {$sx / [llength $placed]}]
        set cy [expr {$sy / [llength $placed]}]
        set offset [expr {hypot($cx - $tx, $cy - $ty)}]
        set spread 0
        foreach inst $placed {
            lassign [centre $inst] x y
            set spread [expr {max($spread, hypot($x - $cx, $y - $cy))}]
        }
        puts [format "spare cells: %s, %d cells at (%.2f, %.2f) um, %.1f um from the centroid of %d cells of %s, spread %.1f um, threshold %s" \
            $cluster [llength $placed] [um $cx] [um $cy] [um $offset] [llength $cells] $region [um $spread] $region_vt]
        if {[um $offset] > $spare_reach} {
            fail "$cluster stands [format %.1f [um $offset]] um from its centroid, over $spare_reach um"
        }
        lappend rows [list $cluster $region [um $cx] [um $cy] [um $offset]]

        # Clocks, scan enable and scan link of the flops
        foreach inst $placed {
            set name [[$inst getMaster] getName]
            if {![string match SDFH* $name] && ![string match DFFASR* $name]} {
                continue
            }
            lassign [centre $inst] x y
            set kind free
            if {$fault eq "gated_leaf" && ![info exists fault_used] && $port eq "clk" && [string match SDFH* $name]} {
                set kind gated
                set fault_used 1
            }
            set leaf [nearest_leaf $leaves $port $x $y $kind]
            [$inst findITerm CLK] connect $leaf
            lappend touched $leaf
            set chain ""
            if {[string match SDFH* $name]} {
                set best ""
                set best_distance 0
                foreach candidate [link_candidates $port] {
                    lassign [centre $candidate] fx fy
                    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $candidate
                        set best_distance $distance
                    }
                }
                if {$best eq ""} {
                    fail "$cluster: no chain link of $port"
                }
                set chain [chain_of $best]
                set si [$best findITerm SI]
                set upstream [$si getNet]
                $si disconnect
                [$inst findITerm SI] connect $upstream
                set link [odb::dbNet_create $block "[$inst getName]_QN"]
                $link setSigType SIGNAL
                [$inst findITerm QN] connect $link
                $si connect $link
                set enable [[$best findITerm SE] getNet]
                [$inst findITerm SE] connect $enable
                lappend touched $upstream $enable
                dict incr added $chain
                puts [format "spare cells: %s stitched ahead of %s in chain %d, %.1f um away" [$inst getName] \
                    [$best getName] $chain [um $best_distance]]
            }
            lappend spares [list $inst $region $cluster $leaf $chain]
        }
        foreach inst $placed {
            if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFFASR* [[$inst getMaster] getName]]} {
                lappend spares [list $inst $region $cluster "" ""]
            }
        }
        incr part
        incr cluster_index
    }
}

# ===========================================================================
# Clock trace check
# ===========================================================================
# Each spare flop's clock, traced from its pin to the port again: buffers
# alone on the way, and no held register on its leaf
set traced 0
set faults {}
foreach entry $spares {
    lassign $entry inst region cluster leaf chain
    if {$leaf eq ""} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    lassign [clock_trace $net] ok port steps
    set traces([$inst getName]) [join $steps " / "]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[lsearch -exact -sorted $held [[$iterm getInst] getName]] >= 0} {
            lappend loads [[$iterm getInst] getName]
        }
    }
    if {!$ok || [llength $loads]} {
        lappend faults "[$inst getName]: $traces([$inst getName])[expr {[llength $loads] ? " (held loads $loads)" : ""}]"
    }
    incr traced
}
if {[llength $faults]} {
    foreach line $faults {
        puts "spare clock trace: FAIL $line"
    }
    fail "[llength $faults] of $traced spare flops are clocked through something other than buffers or beside a held register"
}
puts "spare clock trace: $traced spare flops, each clocked from its port through buffers alone, no held register on its leaf"

# ===========================================================================
# Routing
# ===========================================================================
set removed [free_sites::clear]
global_connect
puts "spare cells: [llength $removed] fillers removed under the spares"
set drc [route_touched $touched 5_5_spare]
puts "spare cells: $drc router violations after routing the new and changed nets"
if {$drc} {
    fail "$drc router violations"
}

if {$hold_pass} {
    lassign [shift_hold_pass $stem] short untimed drc
} else {
    lassign {0 0 0} short untimed drc
}

filler_placement -prefix SPARE_FILL_ $fill_masters
global_connect
check_placement -verbose

# ===========================================================================
# List and figures
# ===========================================================================
set list_rows {}
foreach entry $spares {
    lassign $entry inst region cluster leaf chain
    lassign [centre $inst] x y
    set trace ""
    if {$leaf ne ""} {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        set trace $traces([$inst getName])
    }
    lappend list_rows [list [$inst getName] [[$inst getMaster] getName] [threshold $inst] [format %.3f [um $x]] \
        [format %.3f [um $y]] $region $cluster $leaf $chain $trace]
}
set file [open $stem.csv w]
puts $file "# Spare cells of [$block getName], generated by flow/spare_cells.tcl; place is the cell's centre in um"
puts $file "instance,cell,threshold,x_um,y_um,region,cluster,clock_leaf,scan_chain,clock_trace"
foreach row [lsort -index 0 $list_rows] {
    puts $file [join $row ,]
}
close $file
set file [open $stem.removed_fillers w]
puts $file [join [lsort $free_sites::removed] \n]
close $file

# Chain lengths, as the stitch step writes them
set total 0
set file [open $::env(SPARE_STITCH_LOG)]
foreach line [split [read $file] \n] {
    if {[regexp {scan stitch: chain (\d+) \((\S+)\) holds (\d+) flops} $line -> chain domain length]} {
        set length [expr {$length + ([dict exists $added $chain] ? [dict get $added $chain] : 0)}]
        puts "scan stitch: chain $chain ($domain) holds $length flops"
        if {$length > 1500} {
            fail "chain $chain holds $length flops, over 1500"
        }
        incr total $length
        dict unset added $chain
    }
}
close $file
if {[dict size $added]} {
    fail "spares stitched into chains that the stitch log does not list: [dict keys $added]"
}
puts "scan stitch: $total flops in the stitched chains, spares included"

set cell_area 0
foreach inst [$block getInsts] {
    if {[ordinary $inst]} {
        set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "spare cells: %d clusters, %d cells and %d tie cells, %.2f um2, %.2f%% of %.1f um2 of standard cells" \
    $cluster_index [expr {[llength $spares] - $tie_count}] $tie_count [expr {$area / $dbu2}] \
    [expr {100.0 * $area / $cell_area}] [expr {$cell_area / $dbu2}]]
puts "spare cells: [llength $free_sites::removed] fillers removed, listed in $stem.removed_fillers"
puts "spare cells: list in $stem.csv"

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
write_db $stem.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $stem.sdc
if {$short || $untimed || $drc} {
    fail "shift hold: $short scan inputs still under $shift_hold(margin) ps at FF, $untimed untimed, $drc router violations"
}
