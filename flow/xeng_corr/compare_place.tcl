# ---------------------------------------------------------------------------
# compare_place.tcl: figures of one macro arrangement
# ---------------------------------------------------------------------------
# Exits 1 when a figure cannot be read, so that no comparison rests on a
# missing line.

foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(COMPARE_DATABASE)
write_def $::env(COMPARE_DEF)
read_sdc $::env(COMPARE_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(COMPARE_PROPAGATED)] && $::env(COMPARE_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}
# At global route the timing reads the routes' parasitics
if {[string match *5_1_grt* $::env(COMPARE_DATABASE)]} {
    set_routing_layers -signal M2-M6 -clock M4-M6
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {[llength $macros] != 8} {
    puts "compare: [llength $macros] macros, not 8"
    exit 1
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
proc worst {label args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        puts "compare: $label: no path"
        exit 1
    }
    set path [lindex $paths 0]
    set start [get_full_name [$path startpoint]]
    set end   [get_full_name [$path endpoint]]
    puts [format "compare: %-16s %8.1f ps  %s -> %s" $label [expr {[$path slack] * 1e12}] $start $end]
    return $path
}
set macro_clocks {}
set macro_inputs {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        set name [get_property $pin lib_pin_name]
        if {[get_property $pin direction] eq "input" && $name ne "clk"} {
            lappend macro_inputs $pin
        }
    }
}
worst "all registers" -from [all_registers] -to [all_registers]
worst "macro read" -from $macros
worst "macro write" -to $macro_inputs
# Each slice: its worst path ending in it (the accumulate loop's add and the
# multiply-accumulate datapath), middle macros 3 and 7
for {set slice 0} {$slice < 8} {incr slice} {
    worst "slice $slice" -to [get_pins "g_slice\\\[$slice\\\].*/D"]
}
report_checks -path_delay max -from $macros -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to $macro_inputs -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1

# ---------------------------------------------------------------------------
# Wires from the macros
# ---------------------------------------------------------------------------
# Each signal pin's connection is traced through buffers and inverters (the
# repair's and the hold fixes') to the cells at its ends. It is a slice wire
# when every such cell lies in the macro's own slice, and a shared one (an
# address or control broadcast) otherwise; its length is the sum of the half
# perimeters of the traced nets.
proc half_perimeter {net} {
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    return [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]]
}
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc trace {net macro} {
    set nets {}
    set ends {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net in $nets} {
            continue
        }
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $macro} {
                continue
            }
            if {[is_repeater $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                        lappend pending [$other getNet]
                    }
                }
            } else {
                lappend ends $inst
            }
        }
    }
    return [list $nets $ends]
}
set spans {}
set shared {}
foreach macro $macros {
    set inst [$block findInst [get_full_name $macro]]
    regexp {^(g_slice\\?\[[0-9]+\\?\]\.)} [$inst getName] match slice
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        lassign [trace $net $inst] nets ends
        set length 0.0
        foreach traced $nets {
            set length [expr {$length + [half_perimeter $traced]}]
        }
        set own 1
        foreach end $ends {
            if {[string first $slice [$end getName]] != 0} {
                set own 0
            }
        }
        set label "[$inst getName] [[$iterm getMTerm] getName]"
        if {$own} {
            lappend spans [list $length $label]
        } else {
            lappend shared [list $length $label]
        }
    }
}
set spans  [lsort -real -decreasing -index 0 $spans]
set shared [lsort -real -decreasing -index 0 $shared]
set total 0.0
foreach span $spans {
    set total [expr {$total + [lindex $span 0]}]
}
puts [format "compare: shared pins    %d on broadcasts, longest %.1f um (%s)" \
    [llength $shared] [lindex $shared 0 0] [lindex $shared 0 1]]
puts [format "compare: slice pins     %d, traced half perimeter %.0f um in all, mean %.1f um" \
    [llength $spans] $total [expr {$total / max(1, [llength $spans])}]]
foreach span [lrange $spans 0 4] {
    puts [format "compare: longest wire   %6.1f um  %s" {*}$span]
}

# ---------------------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------------------
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -allow_congestion -congestion_report_file $::env(COMPARE_CONGESTION) -verbose
puts "compare: congestion report $::env(COMPARE_CONGESTION)"
