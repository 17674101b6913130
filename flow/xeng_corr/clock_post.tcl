# ---------------------------------------------------------------------------
# clock_post.tcl: xeng_corr constraints and repair on the built tree
# ---------------------------------------------------------------------------

# Constraints again, with the tree built
# The port budgets count from the tree's mean arrival, which exists only now.
# The flow has dropped SDC_FILE by this step, so the path comes as CORR_SDC.
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree figures before repair
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
