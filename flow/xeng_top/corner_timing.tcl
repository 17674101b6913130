# ---------------------------------------------------------------------------
# corner_timing.tcl: xeng_top routed timing at one corner and mode
# ---------------------------------------------------------------------------

set root    [file normalize [file join [file dirname [info script]] .. ..]]
set corner  $::env(TIMING_CORNER)
set library [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
set views   [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                 $root/views/serdes_x4_$corner.lib \
                 $::env(CORR_ABSTRACT)/xeng_corr_$corner.lib]

# Libraries of this corner alone, the database and its parasitics: the
# final ones unless an earlier stage is named, which is timed with
# placement parasitics
foreach file [concat $::env($library) $views] {
    read_liberty $file
}
set stage 6_final
if {[info exists ::env(TIMING_STAGE)] && $::env(TIMING_STAGE) ne ""} {
    set stage $::env(TIMING_STAGE)
    read_db $::env(RESULTS_DIR)/$stage.odb
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
} else {
    read_db $::env(RESULTS_DIR)/6_final.odb
    read_spef $::env(RESULTS_DIR)/6_final.spef
}

# The SDC takes the timing unit's launch from this level's own mean arrival
# at every corner but the slow one, as sign-off does.
set ::env(SIGNOFF_ROLE) [dict get {ss slow tt typical ff fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Figures
puts "timing: corner $corner, [file tail $::env(TIMING_SDC)], $stage"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
