# ---------------------------------------------------------------------------
# pdn.tcl: xeng_corr power grid with pins on M6
# ---------------------------------------------------------------------------
# M1 and M2 rails follow the rows, M5 and M6 straps cover the core, and the
# M6 straps are the partition's supply pins, which the top joins from M7. The
# accumulator macros bring VDD and VSS out as M4 bars, which the M5 straps
# cross over them.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M5 strap offset
# The via stacks under each M5 strap stand in the way of a macro's pin wires
# where a strap runs close in front of its pin edge (the first layout of
# this outline had a pair 0.3 um in front of a column's pins). The offset is
# the one that leaves the most room on the side of every pin edge where the
# wires leave; over the macro itself a pair may stand from half a micron in.
set m5_pitch 5.400
set m5_pair  0.312
set block [ord::get_db_block]
set edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set shape [$iterm getBBox]
        set sum [expr {$sum + ([$shape xMin] + [$shape xMax]) / 2.0}]
        incr count
    }
    if {$count && $sum / $count < ([$box xMin] + [$box xMax]) / 2.0} {
        lappend edges [list [ord::dbu_to_microns [$box xMin]] -1]
    } elseif {$count} {
        lappend edges [list [ord::dbu_to_microns [$box xMax]] 1]
    }
}
# The grid takes the offset from the core's edge to the first strap's centre
set m5_width  0.120
set core_x0   [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m5_offset 0.300
set best_room -1.0
for {set step 0} {$step < 112} {incr step} {
    set offset [expr {0.012 + $step * 0.048}]
    set first  [expr {$core_x0 + $offset - $m5_width / 2}]
    set room 1e9
    foreach edge $edges {
        lassign $edge x side
        set base [expr {$first + floor(($x - $first) / $m5_pitch) * $m5_pitch}]
        for {set k -2} {$k <= 2} {incr k} {
            set left  [expr {$base + $k * $m5_pitch}]
            set right [expr {$left + $m5_pair}]
            # Room between the edge and a pair on the wires' side; a pair
            # over the macro counts only within half a micron of the edge
            if {$side < 0} {
                set gap [expr {$right <= $x ? $x - $right : ($left >= $x + 0.5 ? 1e9 : 0.0)}]
            } else {
                set gap [expr {$left >= $x ? $left - $x : ($right <= $x - 0.5 ? 1e9 : 0.0)}]
            }
            set room [expr {min($room, $gap)}]
        }
    }
    if {$room > $best_room + 1e-6} {
        set best_room $room
        set m5_offset $offset
    }
}
puts [format "Power grid: M5 straps at offset %.3f um, %.2f um clear of %d macro pin edges" $m5_offset $best_room [llength $edges]]

# Core grid
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Accumulator macros
define_pdn_grid -name accumulators -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid accumulators -layers {M4 M5}
