# ---------------------------------------------------------------------------
# floorplan.tcl: die size from the partition and PHY outlines
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

lassign [plan_master_size $::plan(corr_master)] corr_width corr_height
lassign [plan_master_size $::plan(phy_master)] phy_width phy_height
lassign [plan_master_size $::plan(bank_master)] bank_width bank_height
set corr_count [llength [plan_instances $::plan(corr_master)]]
set bank_count [llength [plan_instances $::plan(bank_master)]]

# Height: partition row on the south edge, the crossing, then the PHY on the
# north edge. The width follows from the aspect ratio.
set step   $::plan(die_step)
set height [expr {2 * $::plan(margin_y) + $corr_height + $::plan(crossing) + $phy_height}]
set height [expr {ceil($height / $step - 1e-6) * $step}]
set width  [expr {ceil($::plan(aspect) * $height / $step - 1e-6) * $step}]

# Both bands must fit the width
set core_width [expr {$width - 2 * $::plan(margin_x)}]
set corr_row   [expr {$corr_count * $corr_width + ($corr_count - 1) * $::plan(corr_channel)}]
set bank_side  [expr {($bank_count / 2) * ($bank_width + $::plan(bank_channel))}]
set north_band [expr {$phy_width + 2 * $::plan(phy_keepout) + 2 * $bank_side}]
if {$corr_row > $core_width || $north_band > $core_width} {
    error "partition row ($corr_row um) or north band ($north_band um) exceeds the core width ($core_width um)"
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $::plan(margin_x) $::plan(margin_y) \
    [expr {$width - $::plan(margin_x)}] [expr {$height - $::plan(margin_y)}]]
puts "Die $::env(DIE_AREA), core $::env(CORE_AREA)"
