# ---------------------------------------------------------------------------
# handoff_timing.tcl: worst slacks from the hand-off files alone
# ---------------------------------------------------------------------------

set folder [file normalize $::env(HANDOFF_DIR)]
set kit    [file normalize $::env(FLOW_HOME)]

# Every file but the kit's cells must come from the hand-off folder.
proc handoff_file {path} {
    set path [file normalize $path]
    if {[string first "$::folder/" $path] != 0} {
        error "handoff timing: $path is outside $::folder"
    }
    if {![file isfile $path]} {
        error "handoff timing: no $path"
    }
    return $path
}

# ---------------------------------------------------------------------------
# Libraries of one corner
# ---------------------------------------------------------------------------
foreach file $::env(HANDOFF_CELL_LIBS) {
    if {[string first "$kit/" [file normalize $file]] != 0} {
        error "handoff timing: cell library $file is not the kit's"
    }
    read_liberty $file
}
foreach file $::env(HANDOFF_VIEW_LIBS) {
    read_liberty [handoff_file $file]
}

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------
read_verilog [handoff_file $::env(HANDOFF_NETLIST)]
set flat [info exists ::env(HANDOFF_BLOCK_NETLIST)]
if {$flat} {
    read_verilog [handoff_file $::env(HANDOFF_BLOCK_NETLIST)]
}
link_design $::env(HANDOFF_DESIGN)

read_spef [handoff_file $::env(HANDOFF_SPEF)]
if {$flat} {
    set copies 0
    foreach cell [get_cells -filter "ref_name == $::env(HANDOFF_BLOCK)" *] {
        read_spef -path [get_full_name $cell] [handoff_file $::env(HANDOFF_BLOCK_SPEF)]
        incr copies
    }
    if {$copies != 4} {
        error "handoff timing: the top holds $copies partitions, not 4"
    }
}

# ---------------------------------------------------------------------------
# Constraints as handed off
# ---------------------------------------------------------------------------
# No helper and no tree flag: the file must stand alone. Flat, the
# accumulator macros get the partition's derates, which its own file holds
# and the top's does not.
read_sdc [handoff_file $::env(HANDOFF_SDC)]
if {$flat} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
}
report_parasitic_annotation -report_unannotated

report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2
set setup [worst_slack -max]
set hold  [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "handoff timing: no slack (setup '$setup', hold '$hold')"
}
puts [format "handoff timing: %s %s %s setup %.2f ps hold %.2f ps" \
    $::env(HANDOFF_LABEL) $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) $setup $hold]

# Flat figures again with tu_sync apart, as check-flat gives them, since
# check-flat launches tu_sync at the chip's insertion and the hand-off at the
# top's mean arrival
if {$flat} {
    set_false_path -from [get_ports tu_sync]
    puts [format "handoff timing apart from tu_sync: %s %s %s setup %.2f ps hold %.2f ps" \
        $::env(HANDOFF_LABEL) $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) [worst_slack -max] [worst_slack -min]]
}
