# ---------------------------------------------------------------------------
# corner_timing.tcl: xeng_corr routed timing at one corner and mode
# ---------------------------------------------------------------------------

set corner  $::env(TIMING_CORNER)
set library [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]

# Libraries of this corner alone, the final database and its parasitics
foreach file [concat $::env($library) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Figures
puts "timing: corner $corner, [file tail $::env(TIMING_SDC)]"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
