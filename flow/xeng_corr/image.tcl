# ---------------------------------------------------------------------------
# image.tcl: picture of the routed xeng_corr DEF
# ---------------------------------------------------------------------------
# Runs in the open GUI without a display: IMAGE_LEFS, IMAGE_DEF, IMAGE_FILE,
# and IMAGE_SPARES with IMAGE_SPARE_MARGIN (um) to mark the spare clusters.

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Macros, cells and the signal routing up to M6
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true

# Spare clusters, if IMAGE_SPARES is 1: each cluster's cells stand out, and
# a shaded box IMAGE_SPARE_MARGIN um wider than the cluster is drawn over
# it as an M9 obstruction of this session alone (nothing is written back)
if {[info exists ::env(IMAGE_SPARES)] && $::env(IMAGE_SPARES)} {
    set boxes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_[a-z0-9]+_\d+)_} [$inst getName] -> cluster]} {
            continue
        }
        gui::highlight_inst [$inst getName] 1
        set box [$inst getBBox]
        if {[dict exists $boxes $cluster]} {
            lassign [dict get $boxes $cluster] x0 y0 x1 y1
            dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set margin [ord::microns_to_dbu $::env(IMAGE_SPARE_MARGIN)]
    set layer  [[[ord::get_db] getTech] findLayer M9]
    dict for {cluster box} $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbObstruction_create [ord::get_db_block] $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    }
    puts "image: [dict size $boxes] spare clusters marked"
}

set die [[ord::get_db_block] getDieArea]
save_image -resolution 0.16 \
    -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    $::env(IMAGE_FILE)
exit
