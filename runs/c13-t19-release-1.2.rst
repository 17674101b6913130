.. ---------------------------------------------------------------------------
.. c13-t19-release-1.2.rst: sign-off runs of release 1.2
.. ---------------------------------------------------------------------------

=================================================================
c13 to c15, t15 to t19, f13 to f16: the layouts of release 1.2
=================================================================

Release 1.2 recovers area with a partition of 75.168 x 103.14 um, its
accumulator macros at most three high and the two middle macros stacked, and
a top of 341.28 x 226.80 um around it (*Kasai-XENG specification*, Sections
8 and 14). The choice of the stacked arrangement is recorded in
``c12-partition-arrangements.rst``. Every run below but the release runs
used the working build at eight layout threads, and sign-off ran with
``--record``.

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

The branch buffer's input edge of bank 2 of ``u_set1`` read 153.7 ps at SS.
The worst setup path ran from ``u_merge.dump_sof`` to
``u_merge.tx_data[21]`` (+101.3 ps at SS) and the worst hold path from
``apb_pwdata[3]`` to ``u_apb.station[3]`` (+18.0 ps at FF). The project's own
checks (``make checks``, run f14, commit 8cfeac7) then passed on the layouts
of runs c14 and t17, with the flat worst setup at +75.9 ps at SS
(``tu_sync``) and the PHY lead at 293.0 to 311.2 ps at SS. The checks'
planted faults failed as they must, among them flat timing on the
partition's parasitics read as the top's and a ``tu_sync`` launch at FF of
400 ps (``make check-flat-bad``). Run t17 was the first top of release 1.2
to pass every check. Its M8 straps broke the kit's spacing, so run t18
replaced it.

Top, run t18
============

The M8 straps of run t17 were 1.6 um wide and stood 0.8 um from the other
net's strap. The kit's LEF requires 1.0 um between M8 wires that are 1.0 um
wide or wider, and the router's report of run t17 listed 130 metal-spacing
violations on M8, all between the ``VDD`` and ``VSS`` straps. Sign-off found
122 markers of the matching rule (M8.S.8) in the 161 of 805 windows that it
ran, but it counts that rule among those that stock blocks break and does not
judge it, so run t17 passed. The router's report of run t15's layout, with
the straps 3.2 um apart, had listed none. Commit 652e9d0 makes the straps
1.4 um wide with 1.0 um between them, at the same pitch of 4.8 um a net.

The grid is built before placement, so the top was laid out again from its
floorplan, and its placement differs a little from run t17's. Run t18
signed off the top of commit 652e9d0 with the partition of run c14. The
router's report of this layout lists no violation, and sign-off's rule check
found no M8.S.8 marker in its 161 windows. The clock step logged:

::

    Clock: u_set1.gen_bank\[3\].u_bank.u_ram from clknet_2_0__f_clk at 492 ps after 0 delay buffers, feed edge 174 ps
    Clock: PHY delay stage 1 as BUFx2_ASAP7_75t_L, margins 25.5 and 24.0 ps
    Clock: PHY pin on clk_trunk_1 leads 126 facing registers by 310 ps (slow) and 165 ps (fast), 1 delay buffers
    Scan: 5332 hold buffers on scan inputs, worst scan input hold 40.0 ps

Every check passed:

::

    PASS  electrical   13 of 13 items passed, 193 s
    PASS  ir           3 of 3 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1863 s
            note: 222934 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 22 s
    figures: ... die_area_um2=77402 core_area_um2=75695 cell_area_um2=3659.8 wire_length_um=4.1707e+05 power_mw=297.02
             period_ns=0.941 setup_slack_ns=0.054067 hold_slack_ns=0.017549 ...
    SIGNOFF PASS xeng_top: 32 passed; not applicable: antenna, record

The narrower straps raise the drop a little, to 1.18% on ``VDD``
(``u_corr3``) and 1.72% on ``VSS`` (``u_corr2``), from 1.11% and 1.66% in
run t17. The worst slew on any pin is 157.5 ps at SS, at a bank's delay
stage. The worst setup path runs from ``u_merge.word_half`` to
``u_merge.tx_data[20]``, +54.1 ps at SS against +101.3 ps in run t17, and it
ends in two buffers of the top's hold repair that take 63.2 ps. The worst
hold path runs from ``apb_pwdata[0]`` to ``u_apb.station[0]`` (+17.5 ps at
FF).

Own checks on runs c14 and t18, run f15
=======================================

The project's own checks (``make checks``, run f15) passed on the layouts
of runs c14 and t18, with the checks of commit 8cfeac7, which have not
changed since: scan chains and shift at both levels, the reset check, the
SLVT share, flat timing in both modes, the ``tu_sync`` launch and the
``VDDA`` drop at 60 mA. The planted faults of ``make check-flat-bad`` failed
as they must on these layouts in run f17.

::

    setup wns      30.2 ps
    tu_sync setup    30.2 ps  launch at 595 ps
    insertion     523.3 ps  latest at u_framer.write_high[16]$_DFF_P_/CLK
    skew           58.9 ps
    phy lead      298.9 to 321.4 ps over 132 registers (window 140 to 340)
    tu_sync launch: FF 282.0 ps, tree scaled 595.0 x 254.9 / 523.3 = 289.8 ps
    vdda drop  9.04 mV, 1.291% at 60.0 mA from 4 bumps, 1 loads (limit 2.0%)

The worst flat setup at SS is still ``tu_sync`` from the chip's launch, now
+30.2 ps against +75.9 ps in run f14. On this layout the top's hold repair
put two hold buffers on that path, 67.8 ps at SS, much as the trial with
40 ps of hold for every path had done.

The PHY clock-pin lead at SS ends 18.6 ps under the window's top, which is
less than release 1.1's 20.9 ps. The clock step balanced its two margins at
25.5 and 24.0 ps on placement parasitics, where the 126 facing registers led
by 310 ps at SS on average and the latest of them by about 314 ps. Routed
and extracted, the latest register leads by 321.4 ps, 11 ps over the mean
and 7 ps over the step's estimate, and the earliest lead at FF rose by about
27 ps, to 191.6 ps. The margins
are therefore 18.6 ps at SS and 51.6 ps at FF, not balanced. On run t17's
layout routing had moved the SS margin the other way, from 19 to 28.8 ps.
Release 1.2 was meant to set the lead nearer the window's middle, and on the
final layout it did not do so at SS.

Placed-partition checks
=======================

Continuous integration checks the partition after global placement. Two of
its rules did not fit the stacked middle macros. The hard-rule check held
every macro's signal pins to face the core's centre, and the floorplan check
judged the macros' keep-out on the global placement, where cells beside the
middle macros' pins stand inside their halos until legalization:

::

    macro keep-out             FAIL  1.08 x 0.54 um, 79 cells inside _11370_ _11380_ _11395_ _11396_
    floorplan check: FAIL (1 targets)

Commit 142e10e applies the pin rule to the macros at the core's west and
east edges only, since the middle macros have their own floorplan target,
and reports the keep-out at global placement without judging it. The check
of the routed database still judges the keep-out. A run of ``make ci`` after
the change passed:

::

    macro keep-out             note  1.08 x 0.54 um, 79 cells inside _11370_ _11380_ _11395_ _11396_ before legalization; judged on legal placements only
    floorplan check: pass

Release 1.2 against release 1.1
===============================

The figures of release 1.2 (runs c14, t18 and f15) and of release 1.1 (runs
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
top rows' fill (floorplan check)    7.6%                 17.5%
top cell area, um²                  3,231.12             3,659.81
partition setup ``func`` SS, TT, FF +31.2, +194.0,       +105.6, +205.3,
                                    +236.4               +246.9
partition hold ``func`` SS, TT, FF  +25.7, +15.5, +9.8   +41.5, +27.8, +15.9
partition setup ``shift`` SS, TT,   +3,145.4, not        +3,375.4, +3,560.4,
FF                                  recorded, +3,563.1   +3,659.3
partition hold ``shift`` SS, TT, FF +25.7, +15.5, +9.8   +41.5, +27.8, +15.9
top setup ``func`` SS, TT, FF       +77.3, +242.4,       +54.1, +237.5,
                                    +278.2               +293.7
top hold ``func`` SS, TT, FF        +20.6, +14.2, +3.3   +48.5, +28.1, +17.5
top setup ``shift`` SS, TT, FF      +2,699.3, +3,591.3,  +3,698.4, +4,239.6,
                                    +4,087.0             +4,542.3
top hold ``shift`` SS, TT, FF       +20.6, +14.2, +3.3   +48.5, +28.1, +17.5
flat setup ``func`` SS, TT, FF      +31.2, +242.3,       +30.2, +238.2,
                                    +278.3               +303.2
flat hold ``func`` SS, TT, FF       +20.6, +14.3, +3.3   +41.6, +27.6, +15.6
flat ``shift`` SS setup, hold       +2,704.9, +20.6      +3,700.3, +41.6
flat ``shift`` FF setup, hold       +4,088.1, +3.3       +4,542.7, +16.0
``scan_en`` SS setup, hold          +2,704.9, +78.5      +3,700.3, +90.6
``scan_en`` FF setup, hold          +4,088.1, +22.9      +4,542.7, +28.8
tu_sync SS setup, hold              +59.9, +255.5        +30.2, +282.1
tu_sync FF setup, hold              +313.1, +49.9        +304.3, +64.6
insertion, flat, SS, TT, FF         551.8, 399.9, 316.7  523.3, 387.6, 313.2
skew, flat, SS, TT, FF              76.1, 48.2, 32.9     58.9, 49.2, 58.3
mean arrival, top ``clk``, SS, TT,  472.0, 348.9, 281.1  462.7, 341.0, 274.0
FF
mean arrival, partition, SS, TT, FF 178.8, 129.5, 102.7  173.3, 125.4, 99.0
PHY lead SS                         289.4 to 319.1       298.9 to 321.4
PHY lead TT                         219.2 to 236.5       230.4 to 245.6
PHY lead FF                         180.9 to 193.2       191.6 to 202.8
PHY lead margin, SS top, FF bottom  20.9, 40.9           18.6, 51.6
top drop ``VDD`` (worst partition)  1.30% (``u_corr1``)  1.18% (``u_corr3``)
top drop ``VSS`` (worst partition)  1.36% (``u_corr2``)  1.72% (``u_corr2``)
partition drop ``VDD``, ``VSS``     0.76%, 0.54%         0.72%, 0.51%
``VDDA`` drop at 60 mA              1.29% (9.04 mV)      1.29% (9.04 mV)
power, partition, mW                55.04                54.93
power, top with partitions, mW      297.32               297.02
cells at synthesis, partition, top  9,717, 8,978         9,717, 8,955
final cells, partition, top's own,  12,014, 25,150,      12,234, 31,748,
flat                                73,206               80,684
SLVT share, partition, top, flat    5.44%, 8.30%, 6.43%  5.89%, 9.40%, 7.27%
chains 16 to 19 (flops)             1,062, 1,066,        1,064, 1,061,
                                    1,058, 65            1,061, 65
wire, partition, um                 72,743.5             71,690.2
wire, top, um                       421,879              417,067.6
bumps ``VDD``, ``VSS``, ``VDDA``    154, 154, 4          113, 113, 4
=================================== ==================== ====================

The mean arrivals of release 1.1 are those of release 1.0's trees (runs c8
and t10), which release 1.1 kept. The top's worst setup path moved from
``u_merge.tx_data[1]`` into the PHY to the path from ``u_merge.word_half``
to ``u_merge.tx_data[20]``, and the top's worst setup at SS is 23.2 ps below
release 1.1's. The partition's worst path was an operand path of the
multiplier array in release 1.1 and is now slice 7's accumulate loop, 74 ps
better, so the flat worst setup at SS is ``tu_sync`` from the chip's launch,
1.0 ps below release 1.1's flat worst. Each of these two paths carries two
buffers of the top's hold repair. The top has 6,598 more cells of its own, and the
scan inputs' hold buffers alone are 5,332 of its cells. The drop on ``VSS``
is 0.36% higher on the smaller die, and both rails stay within the top's 2%.

Layout run times are the sum of the elapsed times in the stage logs, and are
given in the following table.
Release 1.1's top was an ECO on release 1.0's routed top, so its layout is
release 1.0's flow plus the ECO session and a final stage. The ECO session
logs no stage time, and its log's file times span about 1.0 minute. Release
1.2's top is the layout of run t18.

======================== ======================== ========================
Layout                   Release 1.1, 4 threads   Release 1.2, 8 threads
======================== ======================== ========================
partition                1.3 min                  1.2 min
top                      2.5 min (release 1.0's   3.2 min
                         flow), about 1.0 min
                         (ECO session), 0.5 min
                         (final stage)
======================== ======================== ========================

Release 1.1's figures come from ``make release-1.1`` in the working build,
and release 1.2's from the working build of runs c14 and t18. The release run
of release 1.1 took 79 minutes on 15 cores in all. In the release run of
release 1.2, at four threads, the partition's flow took 1.1 min and the
top's 2.6 min, and the whole run 70 minutes.

Release runs c15, t19 and f16
=============================

``make signoff THREADS=4 SIGNOFF_ARGS=--release`` ran on a fresh clone of
commit 8af3b69, placed beside the project's other folders and with
``build/`` linked to an empty folder. It built release 1.1 again from its
commit and checked it against that release's checksums, laid out both levels
of release 1.2, ran the partition's and the top's whole sign-off at the
release bars, the project's own checks, the hand-off and the timing from the
hand-off folder. Its DEF files came out bit-identical to those of runs c14
and t18. Both levels give SIGNOFF PASS. The run took 70 minutes, and make ended with
exit status 2 because the hand-off timing check failed:

::

    build/corr-flow/results/asap7/xeng_corr/base/6_final.def: OK
    build/top-flow/results/asap7/xeng_top/eco/6_final.def: OK
    PASS  frozen       2 of 2 items passed, 66 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS xeng_corr: 32 passed; not applicable: antenna, levels
    PASS  drc          3 of 3 items passed, 1413 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 463 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS xeng_top: 33 passed; not applicable: antenna
    xeng_top   shift ss     setup   3697.88   3698.41   -0.53  FAIL
    flat       func  ss     setup     54.07     30.20  +23.87  FAIL
    flat       func  ff     setup    293.89    303.20   -9.31  FAIL
    handoff timing: FAIL, 3 of 24 figures missing or off by more than 0.5 ps for each level, 0.5 ps flat
    failed:
    hand-off timing

The hand-off check of that commit compared the flat figures with the flat
timing check's, which launches ``tu_sync`` at the chip's insertion, while the
hand-off launches it at the top's mean arrival. Since ``tu_sync`` is now the
worst flat path, the two differed by 23.87 ps at SS and 9.31 ps at FF.
Commit 6d28eef compares the flat figures with ``tu_sync`` apart on both
sides. Run f17 ran the flat check, the hand-off check and their planted faults
(``make check-flat-bad`` and ``make check-handoff-bad``) of that commit on
the working build, whose DEFs are the release run's. Every planted fault
failed as it must, and one figure of the hand-off check still fails:

::

    xeng_top   shift ss     setup   3697.88   3698.41   -0.53  FAIL
    flat       func  ss     setup     54.07     53.80   +0.27  PASS
    flat       func  ff     setup    303.13    303.20   -0.07  PASS
    handoff timing: FAIL, 1 of 24 figures missing or off by more than 0.5 ps for each level, 0.5 ps flat

The top's shift setup at SS is a path from ``scan_en`` to ``u_corr2``, and
the hand-off's input delay starts 0.55 ps later than sign-off's (496.05
against 495.50 ps), the mean clock arrival from which the port budgets
count. The 0.5 ps tolerance was not changed, and the figure stays a listed
miss. ``make check-handoff-bad`` still fails on its three planted faults
with the fix in place.

Weaknesses and what was not checked
===================================

* The PHY clock-pin lead keeps 18.6 ps to the window's top at SS, less than
  release 1.1's 20.9 ps, and 51.6 ps to its bottom at FF (run f15). The clock
  step sets the lead on placement parasitics, and routing moved it by up to
  27 ps from that estimate, at SS in a direction that differed between runs
  t17 and t18. The lead was meant to move nearer the window's middle, and at
  SS on the final layout it did not.
* ``tu_sync`` from the chip's launch is still the worst flat setup path,
  +30.2 ps at SS (run f15), 1.0 ps under release 1.1's worst flat setup.
  The top's hold repair put two hold buffers on it, and two more on the
  top's own worst path to ``u_merge.tx_data[20]`` (+54.1 ps, run t18,
  against +77.3 ps in release 1.1).
* Sign-off's IR check draws each partition's current at the partition's
  centre node, so the top's drop inside a partition is that of one central
  load, and the sum with the partition's own drop (1.90% ``VDD``, 2.23%
  ``VSS``) is a bound at two different places.
* The 5,332 scan-input hold buffers add cells and 389 um² of area to the top,
  and they toggle in ``func`` too, since each chain wire carries a flop's
  output. Sign-off's power check counts them in the top's 297.02 mW.
* Sign-off's rule check does not judge the M8 spacing rule, so only the
  router's report shows that the straps of run t18 keep it.
* The level and fault failures of run t16 came from rebuilding layouts in the
  same build while the run was going, not from its layout, and the run was
  not repeated on that layout.
* The hand-off timing check fails on the top's shift setup at SS, 0.53 ps
  off sign-off's against 0.5 ps (runs f16 and f17). The cause found is the
  0.55 ps between the two timers' mean clock arrival, and it was not traced
  further.
* Run f17 ran the fixed hand-off check on the working build, not in a
  second release run from a clean clone.
