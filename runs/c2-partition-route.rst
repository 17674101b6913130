.. ---------------------------------------------------------------------------
.. c2-partition-route.rst: partition clock tree, routing and abstracts
.. ---------------------------------------------------------------------------

=====================================================
c2: partition clock tree, routing and abstracts
=====================================================

The partition was taken from placement through the clock tree, global and
detailed routing, GDS and its abstracts. Two problems came up and were fixed
before the figures below.

The first detailed route left 1,071 violations, all at the pins of the east
macro column. An M5 track fell on the pin edge, so the router's vias landed on
the macros' M4 supply bars. The east column was moved 18 nm west (x 47.098 to
47.080 um), and the next route had no violation.

Signoff's electrical check, run on this layout, failed the four ``scan_out``
ports, which had no buffer. The scan stitch now puts a buffer at every scan
input and output.

The accumulator macros need 50 ps of hold on their inputs, which took 1,648
hold cells. Allowing the kit's HB delay cells in this partition cut that to
1,189 and the final utilization from 57.4% to 56.4%.

The following table gives the routed figures, each corner timed in its own
session with extracted parasitics.

============= ========= ===== ========= ==========================
Corner        Setup WNS TNS   Hold WNS  Clock insertion
============= ========= ===== ========= ==========================
SS, func      +29.6 ps  0     +26.5 ps  130 to 178 ps (153 to 205
                                        with derates)
FF, func      +246 ps   0     +9.8 ps   80 to 108 ps
============= ========= ===== ========= ==========================

Global routing ended with no overflow (16.6% of tracks used). The partition's
floorplan and scan check passes on the final database: four chains of 645 and
646 flops, one clock each, every signal pin on the north edge.

Not run: KLayout DRC and LVS, the power and IR checks and a whole sign-off run.
The FF hold slack of +9.8 ps is under the 10 ps margin set in the flow.
