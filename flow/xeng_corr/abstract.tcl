# ---------------------------------------------------------------------------
# abstract.tcl: xeng_corr timing view of one corner, and the LEF
# ---------------------------------------------------------------------------

set corner  $::env(ABSTRACT_CORNER)
set folder  $::env(ABSTRACT_DIR)
set library [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]

# Libraries of this corner alone
# With several corners loaded, every view would get the slow corner's
# clock-to-output, which hides hold misses at the top.
foreach file [concat $::env($library) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints with the tree built, without driving cells
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name xeng_corr_$corner -cell_name xeng_corr $folder/xeng_corr_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $folder/xeng_corr.lef
}
