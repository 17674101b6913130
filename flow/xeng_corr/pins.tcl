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
set_io_pin_constraint -pin_names [concat rst_n smp_valid smp_sof [bus smp_data 64]] -region [span $width 0.14 0.48]
set_io_pin_constraint -group -order -pin_names [bus smp_data 64]

# Dump bus
set_io_pin_constraint -pin_names [concat dmp_valid dmp_sof [bus dmp_data 32]] -region [span $width 0.52 0.86]
set_io_pin_constraint -group -order -pin_names [bus dmp_data 32]

# Scan
set_io_pin_constraint -pin_names {scan_en scan_mode scan_in[0] scan_out[0] scan_in[1] scan_out[1]} \
    -region [span $width 0.02 0.13]
set_io_pin_constraint -pin_names {scan_in[2] scan_out[2] scan_in[3] scan_out[3]} \
    -region [span $width 0.87 0.98]
