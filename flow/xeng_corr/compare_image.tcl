# ---------------------------------------------------------------------------
# compare_image.tcl: placed arrangement with its routing congestion map
# ---------------------------------------------------------------------------
# Runs in the open GUI without a display: IMAGE_LEFS, IMAGE_DEF, IMAGE_FILE.

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -allow_congestion

# Cells and macros under the congestion map, no wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1

set die [[ord::get_db_block] getDieArea]
save_image -resolution 0.1 \
    -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    $::env(IMAGE_FILE)
exit
