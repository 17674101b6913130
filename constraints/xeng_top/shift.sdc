# ---------------------------------------------------------------------------
# shift.sdc: xeng_top constraints in scan shift mode
# ---------------------------------------------------------------------------

# Clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Mode
# Shift mode holds scan_en and scan_mode high for the whole pattern, so only
# the chains are timed into the scan flops and the resets bypass their
# synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester drives tu_sync like its other pins at the shift rate.
set tu_budget 4500

source [file join [file dirname [file normalize [info script]]] top.sdc]
