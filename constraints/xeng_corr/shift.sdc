# ---------------------------------------------------------------------------
# shift.sdc: xeng_corr constraints in scan shift mode
# ---------------------------------------------------------------------------

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]

# Mode
# Shift mode holds scan_en and scan_mode high for the whole pattern, so
# only the chains are timed into the scan flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [file normalize [info script]]] partition.sdc]
