# ---------------------------------------------------------------------------
# clock_report.tcl: insertion, skew and PHY lead at one corner
# ---------------------------------------------------------------------------

set root    [file normalize [file join [file dirname [info script]] .. ..]]
set corner  $::env(CLOCK_CORNER)
set library [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
set views   [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                 $root/views/serdes_x4_$corner.lib \
                 $::env(CORR_ABSTRACT)/xeng_corr_$corner.lib]

# Libraries of this corner alone, the database and its parasitics
foreach file [concat $::env($library) $views] {
    read_liberty $file
}
read_db $::env(CLOCK_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $root/constraints/xeng_top/func.sdc
set_propagated_clock [all_clocks]

# The figures are the tree's own delays, so the OCV derates are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# ===========================================================================
# Partition tree
# ===========================================================================
# The abstract carries the partition's own tree from its clock pin to its
# registers as min and max clock tree path tables over the pin's slew.
proc tree_path {file type slew} {
    set text [read [set channel [open $file]]]
    close $channel
    regexp {template_2\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)} $text -> index
    set start  [string first "timing_type : $type;" $text]
    regexp -start $start {cell_rise\(template_2\) \{\s*values\("([^"]*)"\)} $text -> values
    set index  [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc stats {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / max(1, [llength $values])}]]
}

# ===========================================================================
# Sinks
# ===========================================================================
set registers  {}
set banks      {}
set partitions {}
set partition_min {}
set partition_max {}
set phy_pin    ""
set corr_lib   $::env(CORR_ABSTRACT)/xeng_corr_$corner.lib
foreach pin [all_registers -clock clk -clock_pins] {
    set master  [get_property [get_property $pin instance] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    switch -glob -- $master {
        xeng_corr {
            set slew [get_property $pin slew_max_rise]
            lappend partitions $arrival
            lappend partition_min [expr {$arrival + [tree_path $corr_lib min_clock_tree_path $slew]}]
            lappend partition_max [expr {$arrival + [tree_path $corr_lib max_clock_tree_path $slew]}]
        }
        serdes_x4 {
            set phy_pin $pin
        }
        fakeram* {
            lappend banks $arrival
        }
        default {
            lappend registers $arrival
        }
    }
}

puts "clock: corner $corner, [file tail $::env(CLOCK_DATABASE)], derates off"
foreach {name values} [list registers $registers "bank pins" $banks "partition pins" $partitions \
        "partition registers (min path)" $partition_min "partition registers (max path)" $partition_max] {
    lassign [stats $values] low high mean
    puts [format "clock: %-32s %4d  min %6.1f  max %6.1f  mean %6.1f ps" $name [llength $values] $low $high $mean]
}
set all_low  [concat $registers $banks $partition_min]
set all_high [concat $registers $banks $partition_max]
set insertion_min [lindex [stats $all_low] 0]
set insertion_max [lindex [stats $all_high] 1]
puts [format "clock: insertion %.1f to %.1f ps, skew %.1f ps" $insertion_min $insertion_max \
    [expr {$insertion_max - $insertion_min}]]

# ===========================================================================
# PHY lead
# ===========================================================================
# The facing registers capture rx_* or launch tx_* with no register between.
set facing_pins {}
foreach cell [concat [get_fanout -from [get_pins u_phy/rx_*] -endpoints_only -only_cells] \
        [get_fanin -to [get_pins u_phy/tx_*] -startpoints_only -only_cells]] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            lappend facing_pins $pin
        }
    }
}
set facing_arrivals [lmap pin [lsort -unique $facing_pins] {get_property $pin arrival_max_rise}]
lassign [stats $facing_arrivals] low high mean
set phy_arrival [get_property $phy_pin arrival_max_rise]
puts [format "clock: PHY pin %.1f ps, %d facing registers %.1f to %.1f (mean %.1f), lead %.1f ps" \
    $phy_arrival [llength $facing_arrivals] $low $high $mean [expr {$mean - $phy_arrival}]]

# ===========================================================================
# Arrivals, register by register
# ===========================================================================
# With CLOCK_ARRIVALS, the rising arrival at every register clock pin of clk
# and pclk, and at the PHY's clock pin, is written there, one per line as
# "KIND PIN PS": facing (a PHY-facing register), tu_sync (its capture
# register), phy, partition, bank, clk or pclk. checks/clock_compare.py compares two such
# files.
if {[info exists ::env(CLOCK_ARRIVALS)] && $::env(CLOCK_ARRIVALS) ne ""} {
    set kinds [dict create]
    foreach pin $facing_pins {
        dict set kinds [get_full_name $pin] facing
    }
    foreach cell [get_fanout -from [get_ports tu_sync] -endpoints_only -only_cells] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                dict set kinds [get_full_name $pin] tu_sync
            }
        }
    }
    set file [open $::env(CLOCK_ARRIVALS) w]
    puts $file [format "phy %s %.2f" [get_full_name $phy_pin] $phy_arrival]
    foreach clock {clk pclk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set name [get_full_name $pin]
            set master [get_property [get_property $pin instance] ref_name]
            switch -glob -- $master {
                serdes_x4 { continue }
                xeng_corr { set kind partition }
                fakeram*  { set kind bank }
                default   { set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : $clock}] }
            }
            puts $file [format "%s %s %.2f" $kind $name [get_property $pin arrival_max_rise]]
        }
    }
    close $file
    puts "clock: arrivals written to $::env(CLOCK_ARRIVALS)"
}
