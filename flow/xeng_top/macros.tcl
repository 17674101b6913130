# ---------------------------------------------------------------------------
# macros.tcl: PHY, corner-turn banks and partitions placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set grid        $::plan(macro_grid)

# PHY
# Centred on the north edge, its pins facing south into the core
set phy [lindex [plan_instances $::plan(phy_master)] 0]
lassign [plan_master_size $::plan(phy_master)] phy_width phy_height
set phy_x [plan_snap [expr {($core_left + $core_right - $phy_width) / 2}] $grid]
set phy_y [expr {$core_top - $phy_height}]
place_macro -macro_name [$phy getName] -location [list $phy_x $phy_y] -orientation R0 -exact

# Corner-turn banks
# Four each side of the PHY keep-out, flush with the north edge. Set 0 lies
# west in R0 and set 1 east mirrored, so every bank has its pins (west edge
# in R0) facing a channel or the logic beyond the outermost bank.
set banks [plan_instances $::plan(bank_master)]
lassign [plan_master_size $::plan(bank_master)] bank_width bank_height
set bank_y    [expr {floor(($core_top - $bank_height) / $grid) * $grid}]
set bank_step [expr {$bank_width + $::plan(bank_channel)}]
set per_side  [expr {[llength $banks] / 2}]
set west_edge [expr {$phy_x - $::plan(phy_keepout)}]
set east_edge [expr {$phy_x + $phy_width + $::plan(phy_keepout)}]
for {set i 0} {$i < $per_side} {incr i} {
    set west_bank [lindex $banks $i]
    set east_bank [lindex $banks [expr {$per_side + $i}]]
    set west_x [expr {$west_edge - $bank_width - ($per_side - 1 - $i) * $bank_step}]
    set east_x [expr {$east_edge + $i * $bank_step}]
    place_macro -macro_name [$west_bank getName] -location [list $west_x $bank_y] -orientation R0 -exact
    place_macro -macro_name [$east_bank getName] -location [list $east_x $bank_y] -orientation MY -exact
}

# Partitions
# One row along the south edge, all R0, pins up towards the crossing
set partitions [plan_instances $::plan(corr_master)]
lassign [plan_master_size $::plan(corr_master)] corr_width corr_height
set corr_step [expr {$corr_width + $::plan(corr_channel)}]
set row_width [expr {[llength $partitions] * $corr_step - $::plan(corr_channel)}]
set corr_x    [plan_snap [expr {($core_left + $core_right - $row_width) / 2}] $grid]
# The outline's width is no multiple of the track pitch, so each partition
# is snapped again, or its pins would miss the M5 tracks.
foreach partition $partitions {
    place_macro -macro_name [$partition getName] -location [list [plan_snap $corr_x $grid] $core_bottom] \
        -orientation R0 -exact
    set corr_x [expr {$corr_x + $corr_step}]
}

foreach inst [concat [list $phy] $banks $partitions] {
    $inst setPlacementStatus FIRM
}
