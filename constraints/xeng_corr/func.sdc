# ---------------------------------------------------------------------------
# func.sdc: xeng_corr constraints in functional mode
# ---------------------------------------------------------------------------

# Core clock
create_clock -name clk -period 941 [get_ports clk]

# Mode
# Functional mode holds scan shift and test mode off, as the top drives them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [file normalize [info script]]] partition.sdc]
