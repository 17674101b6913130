# ---------------------------------------------------------------------------
# free_sites.tcl: new cells placed in filler space, every other cell kept
# ---------------------------------------------------------------------------
# Used by the spare stage and by the scan-input hold pass on a routed and
# filled database. The free space is the span of the filler cells in each
# row, less the zones where nothing may go. A new cell takes the site
# nearest its target; the fillers under the spans taken are removed at the
# end (free_sites::clear), and the stage fills the holes again under a
# prefix of its own, so that every filler of the start keeps its name or is
# listed as removed.

namespace eval free_sites {
    variable spans   ;# row y -> free spans {a b}, in dbu
    variable fillers ;# row y -> fillers {x0 x1 name}
    variable rows    ;# row y -> rows {x0 x1 site orient}
    variable height 0
    variable used {}
    variable removed {}
}

# Boxes {x0 y0 x1 y1} in dbu; FILL_MASTERS is the stage's list of filler
# masters.
proc free_sites::init {fill_masters zones} {
    variable spans
    variable fillers
    variable rows
    variable height
    variable used {}
    variable removed {}
    set block [ord::get_db_block]
    array unset spans
    array unset fillers
    array unset rows
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set site [$row getSite]
        set height [$site getHeight]
        lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
    }
    foreach inst [$block getInsts] {
        if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
            continue
        }
        set box [$inst getBBox]
        lappend fillers([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
    }
    foreach y [array names fillers] {
        set merged {}
        foreach filler [lsort -integer -index 0 $fillers($y)] {
            lassign $filler x0 x1
            if {[llength $merged] && [lindex $merged end 1] == $x0} {
                lset merged end 1 $x1
            } else {
                lappend merged [list $x0 $x1]
            }
        }
        foreach zone $zones {
            lassign $zone zx0 zy0 zx1 zy1
            if {$zy0 >= $y + $height || $zy1 <= $y} {
                continue
            }
            set cut {}
            foreach span $merged {
                lassign $span a b
                if {$zx1 <= $a || $zx0 >= $b} {
                    lappend cut $span
                    continue
                }
                if {$zx0 > $a} {
                    lappend cut [list $a [free_sites::snap $y $zx0 down]]
                }
                if {$zx1 < $b} {
                    lappend cut [list [free_sites::snap $y $zx1 up] $b]
                }
            }
            set merged {}
            foreach span $cut {
                if {[lindex $span 1] > [lindex $span 0]} {
                    lappend merged $span
                }
            }
        }
        set spans($y) $merged
    }
}

# The row at height Y that holds X: {x0 x1 site orient}
proc free_sites::row_at {y x} {
    variable rows
    if {![info exists rows($y)]} {
        error "free sites: no row at y $y"
    }
    foreach row $rows($y) {
        if {$x >= [lindex $row 0] && $x <= [lindex $row 1]} {
            return $row
        }
    }
    return [lindex $rows($y) 0]
}

proc free_sites::snap {y x direction} {
    lassign [free_sites::row_at $y $x] x0 x1 site
    set steps [expr {double($x - $x0) / $site}]
    set steps [expr {$direction eq "up" ? int(ceil($steps)) : ($direction eq "down" ? int(floor($steps)) : int(round($steps)))}]
    return [expr {$x0 + $steps * $site}]
}

# Takes the free site nearest (TX, TY) for a cell WIDTH wide, within REACH
# of it in x and y (dbu). Returns {x y orient distance}.
proc free_sites::take {width tx ty reach} {
    variable spans
    variable height
    variable used
    set best {}
    foreach y [lsort -integer [array names spans]] {
        set dy [expr {abs($y + $height / 2 - $ty)}]
        if {$dy > $reach} {
            continue
        }
        set index 0
        foreach span $spans($y) {
            lassign $span a b
            if {$b - $a >= $width && $b >= $tx - $reach && $a <= $tx + $reach} {
                set x [free_sites::snap $y [expr {$tx - $width / 2}] nearest]
                set x [expr {max($a, min($x, $b - $width))}]
                set distance [expr {abs($x + $width / 2 - $tx) + $dy}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $y $index $x]
                }
            }
            incr index
        }
    }
    if {![llength $best]} {
        error [format "free sites: no free span %.3f um wide within %.1f um of (%.2f, %.2f)" \
            [ord::dbu_to_microns $width] [ord::dbu_to_microns $reach] [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty]]
    }
    lassign $best distance y index x
    lassign [lindex $spans($y) $index] a b
    set parts {}
    if {$x > $a} {
        lappend parts [list $a $x]
    }
    if {$x + $width < $b} {
        lappend parts [list [expr {$x + $width}] $b]
    }
    set spans($y) [lreplace $spans($y) $index $index {*}$parts]
    lappend used [list $y $x [expr {$x + $width}]]
    set orient [lindex [free_sites::row_at $y $x] 3]
    return [list $x $y $orient $distance]
}

# Places INST at a site taken for it near (TX, TY) and returns the distance.
proc free_sites::place {inst tx ty reach} {
    set width [[$inst getMaster] getWidth]
    lassign [free_sites::take $width $tx $ty $reach] x y orient distance
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $distance
}

# Removes the fillers under every span taken and returns their names.
proc free_sites::clear {} {
    variable fillers
    variable used
    variable removed
    set block [ord::get_db_block]
    set names {}
    foreach span $used {
        lassign $span y a b
        set kept {}
        foreach filler $fillers($y) {
            lassign $filler x0 x1 name
            if {$x1 > $a && $x0 < $b} {
                set inst [$block findInst $name]
                if {$inst ne "NULL"} {
                    odb::dbInst_destroy $inst
                }
                lappend names $name
            } else {
                lappend kept $filler
            }
        }
        set fillers($y) $kept
    }
    set used {}
    lappend removed {*}$names
    return $names
}
