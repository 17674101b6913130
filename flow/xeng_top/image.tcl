# ---------------------------------------------------------------------------
# image.tcl: picture of a placed xeng_top DEF
# ---------------------------------------------------------------------------
# Runs in the open GUI without a display: IMAGE_LEFS, IMAGE_DEF, IMAGE_FILE.

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Macros, cells and the M9 mesh; the lower metals would hide the cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Instances/*" visible true

set die [[ord::get_db_block] getDieArea]
save_image -resolution 0.25 \
    -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    $::env(IMAGE_FILE)
exit
