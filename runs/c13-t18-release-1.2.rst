.. ---------------------------------------------------------------------------
.. c13-t18-release-1.2.rst: sign-off runs of release 1.2
.. ---------------------------------------------------------------------------

=================================================================
c13 to c15, t15 to t18, f13 to f15: the layouts of release 1.2
=================================================================

Release 1.2 recovers area with a partition of 75.168 x 103.14 um, its
accumulator macros at most three high and the two middle macros stacked, and
a top of 341.28 x 226.80 um around it (*Kasai-XENG specification*, Sections
8 and 14). The choice of the stacked arrangement is recorded in
``c12-partition-arrangements.rst``. Every run below used the working build
at eight layout threads, and sign-off ran with ``--record``.

Partition, runs c13 and c14
===========================

Run c13 signed off the partition of commit a5d49ba, whose layout has not
changed since commit 3431f77. Every check of the layout passed, and two
items failed that were not of the layout. The views that sign-off compares
against a fresh build had not been built before the run, and the planted
floorplan fault still expected four failing targets after the middle-macro
target (commit f96e2b1) had made them five:

::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/rebuilt/views/serdes_x4.lef
    FAIL  faults       3 of 4 items passed, 33 s
            fail floorplan_pin_macro_chain: the command exited with 2 and did not print 'floorplan check: FAIL (4 targets)'
    SIGNOFF FAIL xeng_corr (not signed off): 29 passed; failed: rebuilt, faults; ...

Run c14 ran on commit 2534542 with the views built and passed. Its figures
equal run c13's in every value but the simulator's run time:

::

    figures: bench_throughput_msps=106.17 synth_cells=9717 die_area_um2=7752.8 ... power_mw=54.934
             period_ns=0.941 setup_slack_ns=0.10559 hold_slack_ns=0.015912 ...
    SIGNOFF PASS xeng_corr: 31 passed; not applicable: antenna, levels, record

The worst setup path is slice 7's accumulate loop (``u_mac.product[270]`` to
``g_slice[7].u_slice.write_data[46]``, +105.6 ps at SS), against +93.0 ps at
global route in run c12. The floorplan check passes all its targets on the
routed database, the middle macros 0.004 and 0.068 um off the centre line.

Top, run t15
============

Run t15 was the first sign-off of the new top, on the layout of commit
f96e2b1 (the trunk below the PHY keep-out and the feed buffers of commit
a5d49ba included). It failed three checks:

::

    FAIL  ir           2 of 3 items passed, 817 s
            fail drop/VSS: 2.139 % (at most 2), 15 mV at u_corr2 (213.648, 51.273)
    FAIL  levels       0 of 1 items passed, 0 s
            fail xeng_corr: build/signoff/xeng_corr/report.json says FAIL
    FAIL  goals        2 of 3 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row xeng_top:goals:die_area_um2: remove the row
    SIGNOFF FAIL xeng_top (not signed off): 29 passed; failed: ir, levels, goals; ...

The level check read the report of run c13, and the goals check found the
die within 80,000 um² under a row that still listed it as pending, so the
row was removed. The drop is the layout's. Every partition read 1.81 to
2.14% on ``VSS`` at its centre node, where sign-off draws its current, and
the current climbed up to 4.8 um along the M7 straps to the nearest M8 strap
of its net, the M8 straps standing every 9.6 um a net. M8 carries no signal,
so commit 2534542 sets them every 4.8 um a net, which halves that climb and
doubles the straps over each partition (21 or 22 of each net instead of 10
or 11).

Top, run t16, and run f13
=========================

Run t16 signed off the top of commit 2534542. The drop fell to 1.11% on
``VDD`` (``u_corr3``) and 1.66% on ``VSS`` (``u_corr2``). Three checks
failed:

::

    FAIL  electrical   9 of 13 items passed, 193 s
            fail slew/func/SS: 1 pins over; worst clk_bank_buffer_7/A 0.3382 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst clk_bank_buffer_7/A 0.3256 ns (at most 0.32)
    FAIL  levels       0 of 1 items passed, 0 s
            fail xeng_corr: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR faults       3 of 5 items passed, 11 s
            error floorplan_port_east: the command fails without the fault: ... 6_final.odb does not exist.
    SIGNOFF FAIL xeng_top (not signed off): 29 passed; failed: electrical, levels, faults; ...

The level and fault checks failed because layouts were rebuilt in the same
build while the run was going: the partition's GDS no longer matched its
judged copy, and the faults' copies of the project found no database. They
say nothing of the layout. The slew failure is the layout's. The clock step
had hung the branch buffer of bank 2 of ``u_set1`` on a feed beside the root
net at the west end, and the wire of more than 200 um to the bank slowed the
buffer's input edge past the 320 ps limit after extraction. A later check of
a layout with the same feeds read 346.7 ps at SS.

The top's worst hold was +1.6 ps at FF, a scan path from
``u_merge.tx_data[31]`` to ``u_merge.entry[156]`` whose capture flop sits
behind a gated leaf 36 ps later. The layout had repaired it with 20 ps in
hand on global route parasitics, and the shift paths lost up to 19 ps from
there to extraction. The project's own checks on this layout (run f13) all
passed, with the flat hold at +1.5 ps at FF.

Two changes followed (commit c1bde70):

* A bank's feed is taken only where the branch buffer's input edge stays
  within 200 ps at SS on placement parasitics, and one beyond that only when
  no other fits.
* Every scan input (``SI`` pin) of the top keeps 40 ps of hold at FF. The
  clock step puts a ``BUFx2`` in front of each pin under that margin, in up
  to three rounds.

A layout with 40 ps of hold margin for every path was tried first. It kept
+27.6 ps of hold at FF, but the repair put two hold buffers on ``tu_sync``,
whose flat setup at SS fell to +25.9 ps from +77.4 ps (run f13), and the
top's own worst setup read +70.3 ps. It was not recorded as a run and was
dropped, since a delay on an ``SI`` pin costs no functional setup.

Top, run t17, and run f14
=========================

Run t17 signed off the top of commit c1bde70, with the partition of run c14.
The clock step logged the latest feed edge and the scan inputs' hold:

::

    Clock: u_set1.gen_bank\[2\].u_bank.u_ram from clknet_1_0__f_clk at 510 ps after 0 delay buffers, feed edge 180 ps
    Clock: PHY pin on clk_trunk_1 leads 126 facing registers by 314 ps (slow) and 171 ps (fast), 1 delay buffers
    Scan: 5328 hold buffers on scan inputs, worst scan input hold 40.0 ps

Every check passed:

::

    PASS  electrical   13 of 13 items passed, 194 s
    PASS  ir           3 of 3 items passed, 1002 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 29 s
    figures: ... die_area_um2=77402 ... wire_length_um=4.0349e+05 power_mw=296.92 period_ns=0.941
             setup_slack_ns=0.10133 hold_slack_ns=0.017953 ...
    SIGNOFF PASS xeng_top: 32 passed; not applicable: antenna, record

The branch buffer's input edge of bank 2 of ``u_set1`` reads 153.7 ps at SS.
The worst setup path runs from ``u_merge.dump_sof`` to
``u_merge.tx_data[21]`` (+101.3 ps at SS) and the worst hold path from
``apb_pwdata[3]`` to ``u_apb.station[3]`` (+18.0 ps at FF). The project's own
checks (``make checks``, run f14, commit 8cfeac7) then passed on the layouts
of runs c14 and t17: scan chains and shift at both levels, the reset check,
the SLVT share, flat timing in both modes, the ``tu_sync`` launch and the
``VDDA`` drop at 60 mA.

::

    insertion     542.3 ps  latest at u_corr0/g_slice[3].u_slice.write_data[30]$_SDFF_PP0_/CLK
    skew           68.8 ps
    phy lead      293.0 to 311.2 ps over 132 registers (window 140 to 340)
    tu_sync launch: FF 282.0 ps, tree scaled 595.0 x 265.4 / 542.3 = 291.2 ps
    vdda drop  9.04 mV, 1.291% at 60.0 mA from 4 bumps, 1 loads (limit 2.0%)

The checks' planted faults failed as they must, among them flat timing on the
partition's parasitics read as the top's and a ``tu_sync`` launch at FF of
400 ps.

Release 1.2 against release 1.1
===============================

The figures of release 1.2 (runs c14, t17 and f14) and of release 1.1 (runs
c11, t14 and f12, whose figures equal those of runs c9, t13 and f11) are
compared in the following table. Slacks and clock figures are in ps. The
utilization of release 1.1 comes from the floorplan checks on the layouts
that ``make release-1.1`` builds again, which match its release run's
checksums, and the top's figure is that of release 1.0's routed top, which
the ECO kept.

=================================== ==================== ====================
Figure                              Release 1.1          Release 1.2
=================================== ==================== ====================
partition outline, um               56.538 x 137.16      75.168 x 103.14
partition die area, um²             7,754.75             7,752.83
partition utilization (floorplan    56.5%                56.4%
check)
partition cell area, um²            1,865.09             1,873.53
top die, um                         393.12 x 261.36      341.28 x 226.80
top die area, um² (goal)            102,745.8 (102,746)  77,402.3 (80,000)
top core area, um²                  100,777              75,694.7
top rows' fill (floorplan check)    7.6%                 17.0%
top cell area, um²                  3,231.12             3,545.83
partition setup ``func`` SS, TT, FF +31.2, +194.0,       +105.6, +205.3,
                                    +236.4               +246.9
partition hold ``func`` SS, TT, FF  +25.7, +15.5, +9.8   +41.5, +27.8, +15.9
partition setup ``shift`` SS, TT,   +3,145.4, not        +3,375.4, +3,560.4,
FF                                  recorded, +3,563.1   +3,659.3
partition hold ``shift`` SS, TT, FF +25.7, +15.5, +9.8   +41.5, +27.8, +15.9
top setup ``func`` SS, TT, FF       +77.3, +242.4,       +101.3, +264.7,
                                    +278.2               +303.3
top hold ``func`` SS, TT, FF        +20.6, +14.2, +3.3   +25.1, +27.5, +18.0
top setup ``shift`` SS, TT, FF      +2,699.3, +3,591.3,  +3,709.0, +4,253.4,
                                    +4,087.0             +4,554.8
top hold ``shift`` SS, TT, FF       +20.6, +14.2, +3.3   +25.1, +27.5, +18.0
flat setup ``func`` SS, TT, FF      +31.2, +242.3,       +75.9, +264.0,
                                    +278.3               +303.4
flat hold ``func`` SS, TT, FF       +20.6, +14.3, +3.3   +28.5, +27.4, +15.6
flat ``shift`` SS setup, hold       +2,704.9, +20.6      +3,712.4, +28.5
flat ``shift`` FF setup, hold       +4,088.1, +3.3       +4,555.4, +16.0
``scan_en`` SS setup, hold          +2,704.9, +78.5      +3,712.4, +56.5
``scan_en`` FF setup, hold          +4,088.1, +22.9      +4,555.4, +18.3
tu_sync SS setup, hold              +59.9, +255.5        +75.9, +243.3
tu_sync FF setup, hold              +313.1, +49.9        +317.5, +48.4
insertion, flat, SS, TT, FF         551.8, 399.9, 316.7  542.3, 385.4, 307.8
skew, flat, SS, TT, FF              76.1, 48.2, 32.9     68.8, 43.5, 42.4
mean arrival, top ``clk``, SS, TT,  472.0, 348.9, 281.1  468.6, 342.8, 273.4
FF
mean arrival, partition, SS, TT, FF 178.8, 129.5, 102.7  173.3, 125.4, 99.0
PHY lead SS                         289.4 to 319.1       293.0 to 311.2
PHY lead TT                         219.2 to 236.5       222.0 to 238.5
PHY lead FF                         180.9 to 193.2       181.8 to 199.0
PHY lead margin, SS top, FF bottom  20.9, 40.9           28.8, 41.8
top drop ``VDD`` (worst partition)  1.30% (``u_corr1``)  1.11% (``u_corr3``)
top drop ``VSS`` (worst partition)  1.36% (``u_corr2``)  1.66% (``u_corr2``)
partition drop ``VDD``, ``VSS``     0.76%, 0.54%         0.72%, 0.51%
``VDDA`` drop at 60 mA              1.29% (9.04 mV)      1.29% (9.04 mV)
power, partition, mW                55.04                54.93
power, top with partitions, mW      297.32               296.92
cells at synthesis, partition, top  9,717, 8,978         9,717, 8,955
final cells, partition, top's own,  12,014, 25,150,      12,234, 30,196,
flat                                73,206               79,132
SLVT share, partition, top, flat    5.44%, 8.30%, 6.43%  5.89%, 8.37%, 6.83%
chains 16 to 19 (flops)             1,062, 1,066,        1,064, 1,061,
                                    1,058, 65            1,061, 65
wire, partition, um                 72,743.5             71,690.2
wire, top, um                       421,879              403,491.5
bumps ``VDD``, ``VSS``, ``VDDA``    154, 154, 4          113, 113, 4
=================================== ==================== ====================

The mean arrivals of release 1.1 are those of release 1.0's trees (runs c8
and t10), which release 1.1 kept. The top's worst setup path moved from
``u_merge.tx_data[1]`` into the PHY to the path from ``u_merge.dump_sof`` to
``u_merge.tx_data[21]``. The partition's worst path was an operand path of
the multiplier array in release 1.1 and is now slice 7's accumulate loop,
74 ps better, so the flat worst setup at SS is ``tu_sync`` from the chip's
launch.
The top has 5,046 more cells of its own, and the scan inputs' hold buffers
alone are 5,328 of its cells. The drop on ``VSS`` is 0.30% higher on the
smaller die, and both rails stay within the top's 2%.

Layout run times are the sum of the elapsed times in the stage logs, and are
given in the following table.
Release 1.1's top was an ECO on release 1.0's routed top, so its layout is
release 1.0's flow plus the ECO session and a final stage. The ECO session
logs no stage time, and its log's file times span about 1.0 minute.

======================== ======================== ========================
Layout                   Release 1.1, 4 threads   Release 1.2, 8 threads
======================== ======================== ========================
partition                1.3 min                  1.2 min
top                      2.5 min (release 1.0's   2.8 min
                         flow), about 1.0 min
                         (ECO session), 0.5 min
                         (final stage)
======================== ======================== ========================

Release 1.1's figures come from ``make release-1.1`` in the working build,
and release 1.2's from the working build of runs c14 and t17. The release run
of release 1.1 took 79 minutes on 15 cores in all. The release run of
release 1.2 is FIGURE-PENDING c15, FIGURE-PENDING t18 and FIGURE-PENDING f15.

Release runs c15, t18 and f15
=============================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone is still to run. Its
verdicts, its layouts' checksums against runs c14 and t17, its run time and
the hand-off timing of release 1.2 are FIGURE-PENDING c15, FIGURE-PENDING t18
and FIGURE-PENDING f15.

Weaknesses and what was not checked
===================================

* Sign-off's IR check draws each partition's current at the partition's
  centre node, so the top's drop inside a partition is that of one central
  load, and the sum with the partition's own drop (1.83% ``VDD``, 2.17%
  ``VSS``) is a bound at two different places.
* The 5,328 scan-input hold buffers add cells and 390 um² of area to the top,
  and they toggle in ``func`` too, since each chain wire carries a flop's
  output. Sign-off's power check counts them in the top's 296.92 mW.
* The M8 straps of ``VDD`` and ``VSS`` stand 0.8 um apart, under the 1.0 um
  that the kit's LEF requires between M8 wires wider than 1.0 um. The
  router's report of run t17 lists 130 metal-spacing violations on M8, all
  between the two nets' straps, and sign-off found 122 markers of the
  matching rule (M8.S.8) in the 161 of 805 windows that it ran, which it
  counts among the rules that stock blocks break and does not judge. The
  router's report of run t15's layout, with the straps 3.2 um apart, lists no
  violation. No layout with a legal spacing has been made.
* The level and fault failures of run t16 came from rebuilding layouts in the
  same build while the run was going, not from its layout, and the run was
  not repeated on that layout.
* The hand-off views of release 1.2 and their timing check were not made in
  the working build.
* The figures of the release runs c15, t18 and f15 are pending until those
  runs.
