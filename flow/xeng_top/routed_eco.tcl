# ---------------------------------------------------------------------------
# routed_eco.tcl: tu_sync thresholds and scan input hold after routing
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_spare.odb 5_5_spare.sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set stem   $::env(RESULTS_DIR)/5_4_eco

# Filler space for new cells, and the scan-input hold pass
# (flow/free_sites.tcl and flow/shift_hold.tcl, shared with the spare stage)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/free_sites.tcl
source $flow_dir/shift_hold.tcl
free_sites::init $::env(FILL_CELLS) {}

# ===========================================================================
# tu_sync
# ===========================================================================
# The clock step sizes tu_sync's delay cells to its window's middle on
# placement estimates, and routing moved the window by about 12 ps against
# setup (runs t23 and t24). On the extracted wires the cells before the
# capture register change threshold within their size, which moves no cell
# and no wire, while a change raises the smaller of setup at SS from the
# chip's launch at 595 ps and hold at FF from 282 ps.
proc sync_margins {end} {
    set setup [find_timing_paths -from [get_ports tu_sync] -to $end -path_delay max -scenes slow -sort_by_slack]
    set hold  [find_timing_paths -from [get_ports tu_sync] -to $end -path_delay min -scenes fast -sort_by_slack]
    if {![llength $setup] || ![llength $hold]} {
        error "tu_sync eco: no path from tu_sync at SS or FF"
    }
    return [list [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
}

# Cells from the port to the register, each net with one load. They are
# dont_touch against repair, which also bars a change of master.
set sync_cells {}
set net [[$block findBTerm tu_sync] getNet]
while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "tu_sync eco: net [$net getName] has [llength $loads] loads, not one"
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isSequential]} {
        break
    }
    lappend sync_cells $inst
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
}
set sync_end [get_property [lindex [find_timing_paths -from [get_ports tu_sync] -path_delay max] 0] endpoint]

extract_routed $stem.spef
lassign [sync_margins $sync_end] setup hold
puts [format "tu_sync eco: %d cells, setup at SS %.1f ps and hold at FF %.1f ps from the chip's launch" \
    [llength $sync_cells] $setup $hold]
set swaps 0
while {$swaps < 20} {
    set best      ""
    set best_edge [expr {min($setup, $hold)}]
    foreach inst $sync_cells {
        set kept [$inst getMaster]
        if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$kept getName] -> stem_name]} {
            continue
        }
        foreach vt {R L SL} {
            set other [[ord::get_db] findMaster $stem_name$vt]
            if {$other eq "NULL" || $other eq $kept} {
                continue
            }
            $inst swapMaster $other
            lassign [sync_margins $sync_end] next_setup next_hold
            if {min($next_setup, $next_hold) > $best_edge + 0.05} {
                set best      [list $inst $other]
                set best_edge [expr {min($next_setup, $next_hold)}]
            }
            $inst swapMaster $kept
        }
    }
    if {$best eq ""} {
        break
    }
    lassign $best inst other
    puts "tu_sync eco: [$inst getName] [[$inst getMaster] getName] to [$other getName]"
    $inst swapMaster $other
    lassign [sync_margins $sync_end] setup hold
    incr swaps
}
puts [format "tu_sync eco: %d threshold changes, setup at SS %.1f ps and hold at FF %.1f ps" $swaps $setup $hold]
foreach inst $sync_cells {
    $inst setDoNotTouch 1
}

# ===========================================================================
# Scan-input hold
# ===========================================================================
lassign [shift_hold_pass $stem] short untimed drc
if {$::shift_hold_rounds > 0} {
    filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}
set file [open $stem.removed_fillers w]
puts $file [join $free_sites::removed \n]
close $file
puts "shift hold eco: [llength $free_sites::removed] fillers removed, listed in $stem.removed_fillers"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $stem.odb
file copy -force $::env(RESULTS_DIR)/5_5_spare.sdc $stem.sdc
if {$short || $untimed || $drc} {
    error "shift hold eco: $short scan inputs still under $shift_hold(margin) ps at FF, $untimed untimed, $drc router violations"
}
