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

# Macros 0-3 west, 4-7 east, each column from north to south
foreach inst $macros index {0 1 2 3 4 5 6 7} {
    set row [expr {3 - $index % 4}]
    set y [expr {$bottom + $row * $height}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$core_x1 - $width}] $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}
