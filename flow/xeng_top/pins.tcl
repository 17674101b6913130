# ---------------------------------------------------------------------------
# pins.tcl: top-level ports on the west edge
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
lassign [plan_master_size $::plan(corr_master)] corr_width corr_height
lassign [plan_master_size $::plan(bank_master)] bank_width bank_height

# Bands along the west edge: partitions, crossing, north band of banks
set corr_top    [expr {$core_bottom + $corr_height}]
set bank_bottom [expr {$core_top - $bank_height}]

# Spreads ports evenly over one span of the west edge, on the pin layer's
# tracks, in the order of the patterns and of bit index within each
proc place_port_group {patterns low high} {
    set layer  [[[ord::get_db] getTech] findLayer $::plan(pin_layer)]
    set width  [ord::dbu_to_microns [$layer getWidth]]
    set pitch  [ord::dbu_to_microns [$layer getPitch]]
    set offset [ord::dbu_to_microns [$layer getOffset]]
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    set step [expr {($high - $low) / [llength $names]}]
    set y [expr {$low + $step / 2}]
    foreach name $names {
        set track_y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer [$layer getName] -location [list 0 $track_y] \
            -pin_size [list [expr {4 * $width}] $width] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

# Scan chains
# At the foot of the crossing, above the partitions' west ends, where their
# chains' pins are. Beside the partition row the west end has no rows (the
# first partition stands 2 um from the core's edge), and the ports' nets ran
# up to 95 um before their first buffer.
place_port_group {scan_in* scan_out*} [expr {$corr_top + 1}] [expr {$corr_top + 21}]

# Core clock and core-domain inputs
# Above the scan ports in the crossing, where the clock trunk starts east
# above the partitions; clk takes the middle slot.
place_port_group {rst_n tu_sync clk scan_en scan_mode} \
    [expr {$corr_top + 23}] [expr {$bank_bottom - 4}]

# APB port
# Beside the logic west of the banks, where the register block is placed
place_port_group {pclk presetn apb_*} [expr {$bank_bottom + 2}] [expr {$core_top - 2}]
