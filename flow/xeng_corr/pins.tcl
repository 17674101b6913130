# ---------------------------------------------------------------------------
# pins.tcl: xeng_corr pins on the north edge
# ---------------------------------------------------------------------------
# Every pin faces the corner turn on the north edge: the clock in the middle,
# the sample bus west of it, the dump bus east of it, and the scan pins at the
# ends, near the strips that their chains walk.

set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]

proc span {width from to} {
    format "top:%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]
}

proc bus {name bits} {
    set pins {}
    for {set bit 0} {$bit < $bits} {incr bit} {
        lappend pins "$name\[$bit\]"
    }
    return $pins
}

# Clock
set_io_pin_constraint -pin_names clk -region [span $width 0.49 0.51]

# Sample bus and reset
# Each group keeps the order of release 1.0 along the edge, single pins
# included, so that the outline can change while the pin order stands.
set sample_pins [concat rst_n smp_sof smp_valid [bus smp_data 64]]
set_io_pin_constraint -pin_names $sample_pins -region [span $width 0.14 0.48]
set_io_pin_constraint -group -order -pin_names $sample_pins

# Dump bus
set dump_pins [concat [bus dmp_data 32] dmp_sof dmp_valid]
set_io_pin_constraint -pin_names $dump_pins -region [span $width 0.52 0.86]
set_io_pin_constraint -group -order -pin_names $dump_pins

# Scan
set west_scan {scan_mode scan_in[1] scan_in[0] scan_out[1] scan_out[0] scan_en}
set east_scan {scan_out[3] scan_out[2] scan_in[3] scan_in[2]}
set_io_pin_constraint -pin_names $west_scan -region [span $width 0.02 0.13]
set_io_pin_constraint -group -order -pin_names $west_scan
set_io_pin_constraint -pin_names $east_scan -region [span $width 0.87 0.98]
set_io_pin_constraint -group -order -pin_names $east_scan
