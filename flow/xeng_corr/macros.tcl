# ---------------------------------------------------------------------------
# macros.tcl: xeng_corr accumulator macro placement
# ---------------------------------------------------------------------------
# Six of the eight accumulator macros stand in two columns of three along the
# west and east edges of the core, abutted from its south edge, with their
# pins facing the datapath between them. Three stacked macros fill the core's
# height, so the columns take both ends of the pin edge, and the other two
# macros stand in the south of the core between the columns, in one of two
# arrangements (CORR_MACRO_ARRANGEMENT):
#   outward  back to back on the core's centre line, pins facing outward, each
#            towards the gap between it and its column
#   stacked  one above the other on the centre line, the lower one's pins
#            facing west and the upper one's east, the datapath split around
#            them
# The kit's view has its pins on its west edge, so a macro whose pins face
# east is mirrored (MY). Each macro is placed on a multiple of the M4 pitch in
# y, so that its pins land on tracks.

set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_x0 [expr {double([$core xMin]) / $micron}]
set core_x1 [expr {double([$core xMax]) / $micron}]
set core_y0 [expr {double([$core yMin]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]
set m4_pitch 0.048
set arrangement [expr {[info exists ::env(CORR_MACRO_ARRANGEMENT)] ? $::env(CORR_MACRO_ARRANGEMENT) : "stacked"}]
if {$arrangement ni {outward stacked}} {
    error "macro placement: no arrangement $arrangement"
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 8} {
    error "macro placement: [llength $macros] accumulator macros, not 8"
}

set master [[lindex $macros 0] getMaster]
set width [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
set bottom [expr {ceil($core_y0 / $m4_pitch - 1e-6) * $m4_pitch}]
if {$bottom + 3 * $height > $core_y1 + 1e-6} {
    error "macro placement: three macros of $height um do not fit the core's height"
}

# Pin access
# The pins are 24 nm squares at the edge, 24 nm from the ends of the M4
# supply bars. The router reaches them cleanly only at some phases of the
# M5 and M3 tracks: with an M5 track 20 nm in from the pin edge and an M3
# track 5 nm in, it left hundreds of M4 end-of-line and spacing errors
# against the bars at each such column. Each macro is therefore moved, in
# steps of a nanometre, to the nearest place with the phases of release
# 1.0's columns, which routed clean: an M5 track 20 nm in from the pin edge,
# and an M3 track 17 nm in (pins on the west edge) or 1 nm outside it (pins
# on the east edge).
set m5_pitch  0.048
set m5_offset 0.012
set m3_pitch  0.036
set m3_offset 0.009
set m5_in     0.020
array set m3_in {west 0.017 east -0.001}
proc snap {value} {
    return [expr {round($value * 1000) / 1000.0}]
}
proc on_track {x pitch offset} {
    set phase [expr {fmod($x - $offset + 100 * $pitch, $pitch)}]
    expr {$phase < 0.0005 || $phase > $pitch - 0.0005}
}
# Nearest x from START in DIRECTION (1 or -1) for a macro whose pins face
# FACING (west in R0, east in MY)
proc access_x {start direction facing} {
    global m5_pitch m5_offset m3_pitch m3_offset m5_in m3_in width
    set sense [expr {$facing eq "west" ? 1 : -1}]
    for {set step 0} {$step < 200} {incr step} {
        set x [snap [expr {$start + $direction * $step * 0.001}]]
        set edge [expr {$facing eq "west" ? $x : $x + $width}]
        if {[on_track [expr {$edge + $sense * $m5_in}] $m5_pitch $m5_offset] &&
            [on_track [expr {$edge + $sense * $m3_in($facing)}] $m3_pitch $m3_offset]} {
            return $x
        }
    }
    error "macro placement: no pin access near x $start"
}

set west_x [access_x $core_x0 1 east]
set east_x [access_x [expr {$core_x1 - $width}] -1 west]
set centre [expr {($core_x0 + $core_x1) / 2.0}]

proc put {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %-2s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# Columns: macros 0-2 west and 4-6 east, each from north to south
foreach index {0 1 2 4 5 6} {
    set inst [lindex $macros $index]
    set row [expr {2 - $index % 4}]
    set y [snap [expr {$bottom + $row * $height}]]
    if {$index < 4} {
        put $inst $west_x $y MY
    } else {
        put $inst $east_x $y R0
    }
}

# Middle: macros 3 and 7
set middle_west [lindex $macros 3]
set middle_east [lindex $macros 7]
if {$arrangement eq "outward"} {
    # Back to back about the centre line, their unpinned edges about 1 um
    # apart, inside both halos, so that no cell stands between them; the west
    # one's pins face west (R0), the east one's east (MY)
    put $middle_west [access_x [expr {$centre - 0.5 - $width}] -1 west] $bottom R0
    put $middle_east [access_x [expr {$centre + 0.5}] 1 east] $bottom MY
} else {
    # Stacked on the centre line: the lower one's pins face west (R0), the
    # upper one's east (MY)
    put $middle_west [access_x [expr {$centre - $width / 2.0}] -1 west] $bottom R0
    put $middle_east [access_x [expr {$centre - $width / 2.0}] -1 east] [snap [expr {$bottom + $height}]] MY
}
