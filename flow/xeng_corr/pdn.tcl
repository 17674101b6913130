# ---------------------------------------------------------------------------
# pdn.tcl: xeng_corr power grid with pins on M6
# ---------------------------------------------------------------------------
# M1 and M2 rails follow the rows, M5 and M6 straps cover the core, and the
# M6 straps are the partition's supply pins, which the top joins from M7. The
# accumulator macros bring VDD and VSS out as M4 bars, which the M5 straps
# cross over them.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Accumulator macros
define_pdn_grid -name accumulators -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid accumulators -layers {M4 M5}
