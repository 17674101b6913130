# ---------------------------------------------------------------------------
# image.tcl: picture of the routed xeng_top DEF
# ---------------------------------------------------------------------------
# Runs in the open GUI without a display: IMAGE_LEFS, IMAGE_DEF, IMAGE_FILE,
# and IMAGE_HIGHLIGHT if cells are to stand out.

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Macros, cells and the signal routing up to M7
# The supply grid would cover the die, so it is left out.
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true

# Cells that IMAGE_HIGHLIGHT names (patterns), such as those an ECO added,
# over the placement alone
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    foreach pattern $::env(IMAGE_HIGHLIGHT) {
        select -type Inst -name $pattern -highlight 0
    }
}

set die [[ord::get_db_block] getDieArea]
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    $::env(IMAGE_FILE)
exit
