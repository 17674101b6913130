# ---------------------------------------------------------------------------
# handoff_sdc.tcl: resolved constraints of one level, mode and corner
# ---------------------------------------------------------------------------

# Physical views first, so that the macros, the partition and the PHY are
# known as blocks. The mean clock arrival that the port budgets count from
# leaves blocks out of its registers only where the database names them so;
# read from the netlist alone it took in their 13 clock pins at the top (8
# at the partition) and chose another reference register than sign-off did.
foreach file $::env(HANDOFF_LEFS) {
    read_lef $file
}

# Libraries of this corner alone
foreach file $::env(HANDOFF_LIBS) {
    read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# Constraints with the tree built
# The port budgets count from the mean clock arrival at this corner, which
# only the built tree gives, so the written file holds for this corner alone.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)

# ---------------------------------------------------------------------------
# Plain SDC only
# ---------------------------------------------------------------------------
# The written file is run again in an interpreter that knows nothing but
# the constraint commands and object queries below, so that a sourced file,
# a proc, a variable or any other Tcl command stops it.
set commands {
    create_clock create_generated_clock current_design group_path
    set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_transition set_clock_uncertainty set_disable_timing set_driving_cell
    set_false_path set_fanout_load set_input_delay set_input_transition set_load
    set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout
    set_max_transition set_min_delay set_multicycle_path set_output_delay
    set_propagated_clock set_timing_derate set_units
    all_clocks all_inputs all_outputs all_registers get_cells get_clocks
    get_lib_cells get_lib_pins get_nets get_pins get_ports list
}
set count 0
proc record {name args} {
    incr ::count
    return $name
}

set sandbox [interp create -safe]
foreach name [$sandbox eval {info commands}] {
    $sandbox hide $name
}
foreach name $commands {
    $sandbox alias $name record $name
}

set stream [open $::env(HANDOFF_OUTPUT)]
set text [read $stream]
close $stream

set faults {}
if {[catch {$sandbox invokehidden eval $text} message]} {
    lappend faults "not plain SDC: $message"
}
if {[string first "/opt" $text] >= 0} {
    lappend faults "names a file under /opt"
}
if {$count == 0} {
    lappend faults "holds no constraint"
}

foreach fault $faults {
    puts "handoff sdc: FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "handoff sdc: PASS [file tail $::env(HANDOFF_OUTPUT)], $count commands and queries"
