# ---------------------------------------------------------------------------
# keepout.tcl: PHY placement keep-out and signal routing blockage
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set phy   [lindex [plan_instances $::plan(phy_master)] 0]
set phy_box [$phy getBBox]
set keepout [ord::microns_to_dbu $::plan(phy_keepout)]

# Keep-out on the three inner sides
set ko_left   [expr {[$phy_box xMin] - $keepout}]
set ko_right  [expr {[$phy_box xMax] + $keepout}]
set ko_bottom [expr {[$phy_box yMin] - $keepout}]
set ko_top    [[$block getDieArea] yMax]

# Rows are cut back to whole sites outside the keep-out, so that neither
# cells nor the taps that come next can land there.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ko_bottom || [$box yMin] >= $ko_top ||
        [$box xMax] <= $ko_left || [$box xMin] >= $ko_right} {
        continue
    }
    set site       [$row getSite]
    set site_width [$site getWidth]
    set name       [$row getName]
    set orient     [$row getOrient]
    set row_left   [$box xMin]
    set row_right  [$box xMax]
    set row_y      [$box yMin]
    set west_sites [expr {max(0, ($ko_left - $row_left) / $site_width)}]
    set east_x     [expr {$row_left + (($ko_right - $row_left + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {max(0, ($row_right - $east_x) / $site_width)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_left $row_y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
}
odb::dbBlockage_create $block $ko_left $ko_bottom $ko_right $ko_top

# Signal routing blockage
# Over the PHY on every signal layer, clear of its pin strip on the south
# edge so that the pins can still be reached from below.
set pin_top 0
foreach mterm [[$phy getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set pin_top [expr {max($pin_top, [$shape yMax])}]
        }
    }
}
set blockage_bottom [expr {[$phy_box yMin] + $pin_top + [ord::microns_to_dbu 0.1]}]
set top_signal_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top_signal_layer getRoutingLevel]} {
        continue
    }
    odb::dbObstruction_create $block $layer [$phy_box xMin] $blockage_bottom [$phy_box xMax] [$phy_box yMax]
}
