# ---------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one level at the SS corner
# ---------------------------------------------------------------------------
# gatesyn tools/synth.tcl TOP NETLIST SDC REPORT SOURCES..; MACRO_LIBS,
# SYNTH_RESETS, SYNTH_THREADS, SYNTH_BLACKBOXES (hardened blocks, whose
# Liberty is among MACRO_LIBS) and SYNTH_STAGES (a folder for the inner stages
# that guide eqcheck) come from the environment.

lassign $argv top netlist sdc report
set sources [lrange $argv 4 end]
set cells $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries: SS cells of three thresholds first, for the units; macros last
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $cells/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
    }
}
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}

# Cells
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the scan step
# swaps for SDFH. Scan flops come only from that step, and the tiny cells are
# barred as in layout.
set_dont_use {DFFHQx4* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers stay as written, with the value of the RTL, for the equivalence
# and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

set_thread_count $::env(SYNTH_THREADS)
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        read_rtl -blackbox $module
    }
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The inner stages only guide the equivalence proof; the netlist is the same
# with or without them.
set stages {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    file delete -force $::env(SYNTH_STAGES)
    set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort high {*}$stages
report_results
report_cell_usage > $report
write_netlist $netlist

# Cell count by threshold
set count [dict create R 0 L 0 SL 0 macro 0]
set flops 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr count $vt
    } else {
        dict incr count macro
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
}
set total 0
dict for {vt number} $count {
    incr total $number
}
set file [open $report a]
puts $file "\ncells $total flops $flops"
dict for {vt number} $count {
    puts $file [format "%-6s %7d %6.2f%%" $vt $number [expr {100.0 * $number / $total}]]
}
close $file
