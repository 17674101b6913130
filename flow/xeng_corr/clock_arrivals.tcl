# ---------------------------------------------------------------------------
# clock_arrivals.tcl: clock arrival at every register of xeng_corr, one corner
# ---------------------------------------------------------------------------
# CLOCK_CORNER (ss, tt, ff), CLOCK_DATABASE and CLOCK_SPEF name the layout;
# CLOCK_ARRIVALS gets "clk PIN PS" a line, the rising arrival with the OCV
# derates off, for checks/clock_compare.py.

set corner  $::env(CLOCK_CORNER)
set library [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach file [concat $::env($library) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
}
read_db $::env(CLOCK_DATABASE)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc [file normalize [file join [file dirname [info script]] .. .. constraints xeng_corr func.sdc]]
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set file [open $::env(CLOCK_ARRIVALS) w]
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
    puts $file [format "clk %s %.2f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    incr count
}
close $file
puts "clock: $count register clock pins written to $::env(CLOCK_ARRIVALS)"
