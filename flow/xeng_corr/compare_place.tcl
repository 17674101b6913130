# ---------------------------------------------------------------------------
# compare_place.tcl: figures of one macro arrangement at placement
# ---------------------------------------------------------------------------
# Reads the placed and repaired database of a flow variant
# (COMPARE_DATABASE) at SS with the layout constraints (scan flops, clock
# gates, OCV and uncertainty; the clock ideal) and placement parasitics, and
# prints, each line starting "compare:":
#   - the worst setup slack in all, and the accumulate loop's: the worst
#     path that starts at a macro (its read) and the worst that ends at one
#     (its write), with their end points
#   - the longest wire from a macro pin to its slice: the half perimeter of
#     each net on a macro's signal pins, the largest first
#   - global routing's congestion (overflow and the worst layers), with the
#     report file COMPARE_CONGESTION for the picture
# It exits 1 when a figure cannot be read.

foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(COMPARE_DATABASE)
write_def $::env(COMPARE_DEF)
read_sdc $::env(COMPARE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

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
    puts [format "compare: %-14s %8.1f ps  %s -> %s" $label [expr {[$path slack] * 1e12}] $start $end]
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
worst "all"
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
set spans {}
foreach macro $macros {
    set inst [$block findInst [get_full_name $macro]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "" || [$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
        foreach other [$net getITerms] {
            lassign [$other getAvgXY] ok x y
            if {!$ok} {
                set box [[$other getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
            set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
        }
        # A net on several macros (an address or control broadcast) is no
        # wire to the macro's own slice, and is listed apart
        set on_macros 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                incr on_macros
            }
        }
        set span [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]]
        if {$on_macros > 1} {
            set shared([$net getName]) $span
        } else {
            lappend spans [list $span "[$net getName] ([$inst getName] [[$iterm getMTerm] getName])"]
        }
    }
}
set spans [lsort -real -decreasing -index 0 $spans]
set total 0.0
foreach span $spans {
    set total [expr {$total + [lindex $span 0]}]
}
set widest 0.0
foreach name [array names shared] {
    set widest [expr {max($widest, $shared($name))}]
}
puts [format "compare: shared nets    %d on several macros, widest %.1f um" [array size shared] $widest]
puts [format "compare: slice nets     %d, half perimeter %.0f um in all, mean %.1f um" \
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
