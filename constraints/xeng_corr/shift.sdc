# ---------------------------------------------------------------------------
# shift.sdc: xeng_corr constraints in scan shift mode
# ---------------------------------------------------------------------------

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]

# Mode
# Shift mode holds scan_mode high. scan_en stays free, with the budget of the
# chain inputs, so that its tree to every scan flop and clock gate is timed
# at the shift period for the change between shift and capture.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [file normalize [info script]]] partition.sdc]
