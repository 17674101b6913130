# ---------------------------------------------------------------------------
# macros.tcl: xeng_corr accumulator macro placement
# ---------------------------------------------------------------------------
# The eight accumulator macros stand in two columns of four along the west and
# east edges of the core, abutted from its south edge, with their pins facing
# the datapath between them. The kit's view has its pins on its west edge, so
# the west column is mirrored (MY) and the east column stays R0. Each macro is
# placed on a multiple of the M4 pitch in y, so its pins land on tracks.

set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_x0 [expr {double([$core xMin]) / $micron}]
set core_x1 [expr {double([$core xMax]) / $micron}]
set core_y0 [expr {double([$core yMin]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]
set m4_pitch 0.048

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
if {$bottom + 4 * $height > $core_y1 + 1e-6} {
    error "macro placement: four macros of $height um do not fit the core's height"
}

# Pin access
# The pins are 24 nm squares at the edge, 24 nm from the ends of the M4
# supply bars. Where the nearest M5 track falls at the pin's outer edge, the
# router reaches the pin from the next track inside, whose via lands on the
# bars. Each column is therefore set so that an M5 track crosses its pins
# 20 nm in from the edge, as it does for the west column at the core's edge.
set m5_pitch  0.048
set m5_offset 0.012
set access    0.020
set west_x [expr {ceil(($core_x0 + $width - $access - $m5_offset) / $m5_pitch - 1e-6) * $m5_pitch
                  + $m5_offset + $access - $width}]
set east_x [expr {floor(($core_x1 - $width + $access - $m5_offset) / $m5_pitch + 1e-6) * $m5_pitch
                  + $m5_offset - $access}]
set west_x [expr {round($west_x * 1000) / 1000.0}]
set east_x [expr {round($east_x * 1000) / 1000.0}]

# Macros 0-3 west, 4-7 east, each column from north to south
foreach inst $macros index {0 1 2 3 4 5 6 7} {
    set row [expr {3 - $index % 4}]
    set y [expr {$bottom + $row * $height}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}
