# ---------------------------------------------------------------------------
# layout.sdc: xeng_top constraints for placement and repair
# ---------------------------------------------------------------------------

# Clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Mode
# scan_en and scan_mode are left free here, unlike in func.sdc and shift.sdc,
# so that layout times both the functional and the chain inputs of every scan
# flop and repairs hold on the chains too. Both are static within a pattern,
# so they are timed from the clock edge alone.
set control_budget 0

source [file join [file dirname [file normalize [info script]]] top.sdc]
