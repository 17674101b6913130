# ---------------------------------------------------------------------------
# abstract.tcl: xeng_top timing view of one corner, and the LEF
# ---------------------------------------------------------------------------

set root    [file normalize [file join [file dirname [info script]] .. ..]]
set corner  $::env(ABSTRACT_CORNER)
set folder  $::env(ABSTRACT_DIR)
set library [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
set views   [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                 $root/views/serdes_x4_$corner.lib \
                 $::env(CORR_ABSTRACT)/xeng_corr_$corner.lib]

# Libraries of this corner alone
# With several corners loaded, every view would get the slow corner's
# clock-to-output, which hides hold misses at the chip.
foreach file [concat $::env($library) $views] {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints with the tree built, without driving cells
set ::env(SIGNOFF_ROLE) [dict get {ss slow tt typical ff fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name xeng_top_$corner -cell_name xeng_top $folder/xeng_top_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $folder/xeng_top.lef
}
