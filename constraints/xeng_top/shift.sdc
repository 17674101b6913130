# ---------------------------------------------------------------------------
# shift.sdc: xeng_top constraints in scan shift mode
# ---------------------------------------------------------------------------

# Clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Mode
# Shift mode holds scan_mode high, so the resets bypass their synchronizers.
# scan_en stays free, with the tester's budget of the chain inputs, so that
# its tree into both levels is timed at the shift period for the change
# between shift and capture.
set_case_analysis 1 [get_ports scan_mode]

# The tester drives tu_sync like its other pins at the shift rate.
set tu_budget 4500

source [file join [file dirname [file normalize [info script]]] top.sdc]
