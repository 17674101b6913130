.. ---------------------------------------------------------------------------
.. f18-t21-release-1.2-closing.rst: hand-off timing, hold repair, PHY lead
.. ---------------------------------------------------------------------------

==========================================================================
f18 to f21, t20 and t21, c16: hand-off timing, hold repair and PHY lead
==========================================================================

The release run of release 1.2 on commit 8af3b69 (runs c15, t19 and f16,
``c13-t19-release-1.2.rst``) left three items open: the hand-off timing
check missed one of its 24 figures by 0.03 ps, the top's hold repair had put
hold buffers on the worst setup paths of the top and of the flat design, and
the PHY clock-pin lead kept less margin to the window's top at SS than
release 1.1. The runs below find the cause of each, change the check or the
layout, and sign off the result. Runs f18, t20, f19 and f20 used the working
build, the layout at eight threads; the release runs used a clean clone at
four threads.

Hand-off timing, run f18
========================

The top's shift setup at SS from the hand-off folder was 3,697.88 ps against
sign-off's 3,698.41 ps (run f17). The path runs from ``scan_en`` to
``u_corr2``, and its input delay counts from a reference register's clock
arrival, the register whose arrival lies nearest the level's mean clock
arrival. The hand-off's resolved SDC named ``u_set1.rotate_data[193]``, and
sign-off's ``u_merge.entry[810]``.

The mean is taken over the registers' clock pins, and blocks are left out of
it only where the database names them as blocks. The hand-off resolved its
constraints in OpenSTA from the netlist alone, with no LEF read, so the
clock pins of the four partitions, the eight banks and the PHY counted as
registers: 3,204 pins against sign-off's 3,191, with a mean of 462.35 ps
against 462.66 ps midway between early and late arrival at SS. Read from the
same netlist and SPEF in OpenROAD with the level's LEFs, the mean and the
reference register were sign-off's. Commits 5343440 and 93910e5 resolve the
hand-off's SDC and the flat check's in OpenROAD with each level's LEFs read
first. The resolved files of the top now name ``u_merge.entry[810]``, as
sign-off does.

Run f18 ran ``make handoff``, ``make check-flat`` and ``make check-handoff``
of commit 93910e5 on the layouts of runs c14 and t18. Every level figure
equals sign-off's to 0.01 ps or better, and the flat ones agree within
0.33 ps:

::

    xeng_top   func  ff     setup    293.65    293.65   -0.00  PASS
    xeng_top   shift ss     setup   3698.41   3698.41   -0.00  PASS
    xeng_top   shift ff     setup   4542.32   4542.32   +0.00  PASS
    flat       shift ss     setup   3700.67   3701.00   -0.33  PASS
    handoff timing: PASS, 24 figures within 0.5 ps for each level, 0.5 ps flat

The flat check's own figures moved by up to 0.7 ps in shift mode with the
new resolution (shift setup at SS +3,701.0 ps against +3,700.3 ps in run
f15) and not at all in ``func``.

Hold repair and PHY lead, run t20
=================================

Hold repair
-----------

On the layout of run t18 the top's worst setup path, from
``u_merge.word_half`` to ``u_merge.tx_data[20]`` (+54.1 ps at SS), ended in
two hold buffers, ``hold26452`` and ``hold26964``, 63.2 ps at SS. The
repair after global route had put them there: it may take a path's setup
down to its setup margin, which was 0. Timed on sign-off's parasitics at FF,
the hold slack at that register's input was +59.4 ps, on a path from
``u_merge.entry[660]`` that had a hold buffer of its own, so the two buffers
held 39 ps more than the 20 ps that repair keeps.

Commit 5280f9b gives the top's repair a setup margin of 75 ps
(``SETUP_SLACK_MARGIN``). Hold repair then puts no buffer where it would take
a path's setup under 75 ps, and setup repair aims at 75 ps too. After global
route, setup repair ended at +124.3 ps on the flow's estimate, and hold
repair found 243 ends under 20 ps, inserted 1,060 hold buffers and ended at
+20.0 ps (1,039 buffers in run t18). The clock step had inserted 1,768 hold
buffers and 5,335 scan-input buffers (1,801 and 5,332 in run t18).

PHY lead
--------

The clock step balanced the lead's two binding margins on placement
parasitics: the latest facing register's lead under 340 ps at SS, and the
earliest one's over 140 ps at FF. It took the fast lead from early arrivals,
which carry the early derate of 0.95, while the flat check judges the window
on late arrivals at every corner. In run t18 the step estimated 165 ps of
mean fast lead and 24.0 ps over the window's bottom, and the flat check found
191.6 to 202.8 ps at FF. The step therefore stopped with the SS margin
smaller than it would have with the fast lead read as judged.

Commit 5280f9b reads the fast corner's late arrival of each facing register
and of the PHY's pin (``report_arrival -scene fast``). The step tried a
second delay stage and removed it, since every kind left the smaller margin
lower:

::

    Clock: PHY delay stage 1 as BUFx2_ASAP7_75t_R, margins 40.8 and 43.7 ps
    Clock: PHY delay stage 2 as BUFx2_ASAP7_75t_SL, margins 53.0 and 35.4 ps
    Clock: PHY pin margins to the lead window 41 ps under the upper edge (slow) and 44 ps over the lower edge (fast)
    Clock: PHY pin on clk_trunk_1 leads 126 facing registers by 294 ps (slow) and 186 ps (fast), 1 delay buffers

Layout and sign-off
-------------------

Both changes were tried on a build of their own first, whose DEF the working
build then repeated bit for bit. The top's layout took 2.3 minutes at eight
threads. Run t20 signed off commit 5280f9b with ``--record`` and passed
every check (32 passed, antenna not applicable, record written):

::

    PASS  slack        42 of 42 items passed, 169 s
    PASS  frozen       2 of 2 items passed, 206 s
    PASS  ir           3 of 3 items passed, 900 s
    PASS  drc          3 of 3 items passed, 1857 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... die_area_um2=77402 ... cell_area_um2=3644.3 wire_length_um=4.2249e+05 power_mw=297.08 period_ns=0.941 setup_slack_ns=0.14503 hold_slack_ns=0.017309 ...
    SIGNOFF PASS xeng_top: 32 passed; not applicable: antenna, record

The top's worst setup at SS is +145.0 ps, against +54.1 ps in run t18 and
+77.3 ps in release 1.1, with 15.6 um² less cell area than run t18. Its
worst hold is +17.3 ps at FF (+17.5 ps in run t18). The IR drop is that of
run t18 to 0.01%: ``VDD`` 1.18% with the worst node in ``u_corr3``, ``VSS``
1.72% in ``u_corr2``; by partition on ``VSS`` 1.67%, 1.48%, 1.72% and
1.50%. The partition is run c14's.

Project checks, runs f19 and f20
================================

Run f19 ran ``make checks``, ``make handoff`` and ``make check-handoff`` of
commit b972db9 on the layouts of runs c14 and t20, and ``make
check-flat-bad`` and ``make check-handoff-bad`` after them. Every check
passed, and every planted fault failed as it must, except the hand-off timing
check, which missed one figure:

::

    xeng_top   shift ss     setup   3637.68   3637.68   +0.00  PASS
    flat       func  ss     setup    105.60     95.90   +9.70  FAIL
    flat       func  ff     setup    296.03    296.10   -0.07  PASS
    handoff timing: FAIL, 1 of 24 figures missing or off by more than 0.5 ps for each level, 0.5 ps flat

With ``tu_sync`` apart, the flat design's worst setup at SS is now the
partition's accumulate loop in ``u_corr0``, from ``u_mac.product[270]`` to
slice 7's ``write_data[46]``, which sign-off of the partition alone gives
+105.6 ps (run c14). The flat check timed it in the layout tool and read
95.9 ps; the hand-off timed it in OpenSTA, sign-off's timer, and read
105.60 ps. The two paths are the same cell for cell, and they differ in one
arc, the carry out of the full adder ``_14358_`` (43.4 ps in the layout
tool, 34.0 ps in OpenSTA). In run t18 the flat worst apart from ``tu_sync``
was a top path, where the two timers agreed.

Commits d038585 and a432df4 run the flat check in OpenSTA. Two queries of
the check needed another form there: a port's net is found by name, and a
pin's cell by query. Its sessions take about 11 minutes for the five modes
and corners, against about 4 in the layout tool.

Run f20 ran ``make checks`` and ``make check-handoff`` of commit a432df4 on
the same layouts and hand-off folder, and ``make check-flat-bad`` and ``make
check-handoff-bad`` after them. Every check passed, the hand-off timing
check with all 24 figures, each level's equal to sign-off's to 0.01 ps and
the flat ones within 0.03 ps of the flat check's:

::

    flat       func  ss     setup    105.60    105.60   +0.00  PASS
    flat       func  ff     hold      15.91     15.90   +0.01  PASS
    flat       shift ss     setup   3640.13   3640.10   +0.03  PASS
    handoff timing: PASS, 24 figures within 0.5 ps for each level, 0.5 ps flat

The flat figures are:

::

    flat timing: corner ss, flat_func_ss.sdc, routed, parasitics as signed off
    setup wns      44.2 ps
    hold  wns      41.5 ps
    tu_sync setup    44.2 ps  launch at 595 ps
    tu_sync hold    272.4 ps  launch at 595 ps
    insertion     522.0 ps  latest at u_framer.write_low[16]$_DFF_P_/CLK
    skew           62.7 ps
    phy lead      284.0 to 308.4 ps over 132 registers (window 140 to 340)
    setup wns apart from tu_sync     105.6 ps
    flat timing: corner ff, flat_func_ff.sdc, routed, parasitics as signed off
    setup wns     296.0 ps
    hold  wns      15.9 ps
    tu_sync setup   309.1 ps  launch at 282 ps
    tu_sync hold     59.5 ps  launch at 282 ps
    phy lead      185.4 to 202.1 ps over 132 registers (window 140 to 340)
    tu_sync launch: FF 282.0 ps, tree scaled 595.0 x 253.8 / 522.0 = 289.3 ps

Against run f19 the flat figures moved by at most 0.4 ps, except the worst
setup apart from ``tu_sync``. The scan chains, the reset check, the SLVT
share and the ``VDDA`` drop gave run f19's figures. In OpenSTA the flat
check's planted faults fail as they must: the PHY clocked from the clock
port (a lead of 479.6 ps at SS), the top timed on parasitics of another
layout (54,964 nets without parasitics) and a ``tu_sync`` launch of 400 ps
at FF. The
hand-off check's three planted faults fail too.

The PHY lead keeps 31.6 ps under the window's top at SS and 45.4 ps over its
bottom at FF, against 18.6 and 51.6 ps in run t18 and 20.9 and 40.9 ps in
release 1.1. The routed lead at SS is about 9 ps later than the step's
estimate at its latest register, and at FF about 1.5 ps earlier.

``tu_sync`` from the chip's launch is still the worst flat setup path, at
+44.2 ps against +30.2 ps in run t18 (run f15, timed in the layout tool). It
keeps the three delay cells that the clock step places for its hold at FF
and one hold buffer from the clock step's repair (39.1 ps at SS). Under the
top's own constraints, which launch it at the mean arrival, the path keeps
+145.0 ps, the top's worst (run t20), so the setup margin did not keep that
buffer off. Apart from ``tu_sync`` the flat worst setup at SS is the
partition's accumulate loop, +105.6 ps.

Release runs c16, t21 and f21
=============================

``make signoff THREADS=4 SIGNOFF_ARGS=--release`` ran on a fresh clone of
commit a432df4, placed beside the project's other folders and with
``build/`` linked to an empty folder. It built release 1.1 again from its
commit and checked it against that release's checksums, laid out both levels
of release 1.2, ran both levels' whole sign-off at the release bars, the
project's own checks, the hand-off and the timing from the hand-off folder.
Its DEF files came out bit-identical to those of runs c14 and t20. At four
threads the partition's layout took 1.2 minutes and the top's 2.7 minutes.
Both levels give SIGNOFF PASS, every own check passed (run f21) with the
figures of run f20, and make ended with exit status 0 after 91 minutes:

::

    build/corr-flow/results/asap7/xeng_corr/base/6_final.def: OK
    build/top-flow/results/asap7/xeng_top/eco/6_final.def: OK
    PASS  frozen       2 of 2 items passed, 72 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS xeng_corr: 32 passed; not applicable: antenna, levels
    PASS  frozen       2 of 2 items passed, 219 s
    PASS  drc          3 of 3 items passed, 1518 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 1249 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS xeng_top: 33 passed; not applicable: antenna
    tu_sync launch: FF 282.0 ps, tree scaled 595.0 x 253.8 / 522.0 = 289.3 ps
    xeng_top   shift ss     setup   3637.68   3637.68   +0.00  PASS
    flat       func  ss     setup    105.60    105.60   +0.00  PASS
    handoff timing: PASS, 24 figures within 0.5 ps for each level, 0.5 ps flat

The first two lines are release 1.1's rebuild checked against its own
release run's checksums.

Release 1.2 against release 1.1
===============================

The following table compares release 1.2 as signed off (runs c14, t20 and
f20) with release 1.1 figure by figure, and gives runs t18's and f15's
beside them. Run f15 timed the flat design in the layout tool, and run f20
in OpenSTA. Slacks and clock figures are in ps. Release 1.1's sources are those
of ``c13-t19-release-1.2.rst``.

=================================== ==================== ==================== ====================
Figure                              Release 1.1          Runs t18, f15        Release 1.2
=================================== ==================== ==================== ====================
partition outline, um               56.538 x 137.16      75.168 x 103.14      75.168 x 103.14
partition die area, um²             7,754.75             7,752.83             7,752.83
partition utilization (floorplan    56.5%                56.4%                56.4%
check)
partition cell area, um²            1,865.09             1,873.53             1,873.53
top die, um                         393.12 x 261.36      341.28 x 226.80      341.28 x 226.80
top die area, um² (goal)            102,745.8 (102,746)  77,402.3 (80,000)    77,402.3 (80,000)
top core area, um²                  100,777              75,694.7             75,694.7
top cell area, um²                  3,231.12             3,659.81             3,644.26
partition setup ``func`` SS, TT, FF +31.2, +194.0,       +105.6, +205.3,      +105.6, +205.3,
                                    +236.4               +246.9               +246.9
partition hold ``func`` SS, TT, FF  +25.7, +15.5, +9.8   +41.5, +27.8, +15.9  +41.5, +27.8, +15.9
top setup ``func`` SS, TT, FF       +77.3, +242.4,       +54.1, +237.5,       +145.0, +248.7,
                                    +278.2               +293.7               +296.0
top hold ``func`` SS, TT, FF        +20.6, +14.2, +3.3   +48.5, +28.1, +17.5  +46.1, +28.1, +17.3
top setup ``shift`` SS, TT, FF      +2,699.3, +3,591.3,  +3,698.4, +4,239.6,  +3,637.7, +4,204.3,
                                    +4,087.0             +4,542.3             +4,520.0
top hold ``shift`` SS, TT, FF       +20.6, +14.2, +3.3   +48.5, +28.1, +17.5  +46.1, +28.1, +17.3
flat setup ``func`` SS, TT, FF      +31.2, +242.3,       +30.2, +238.2,       +44.2, +248.7,
                                    +278.3               +303.2               +296.0
flat hold ``func`` SS, TT, FF       +20.6, +14.3, +3.3   +41.6, +27.6, +15.6  +41.5, +27.8, +15.9
flat ``shift`` SS setup, hold       +2,704.9, +20.6      +3,700.3, +41.6      +3,640.1, +41.5
flat ``shift`` FF setup, hold       +4,088.1, +3.3       +4,542.7, +16.0      +4,520.1, +15.9
``scan_en`` SS setup, hold          +2,704.9, +78.5      +3,700.3, +90.6      +3,640.1, +96.8
``scan_en`` FF setup, hold          +4,088.1, +22.9      +4,542.7, +28.8      +4,520.1, +36.3
tu_sync SS setup, hold              +59.9, +255.5        +30.2, +282.1        +44.2, +272.4
tu_sync FF setup, hold              +313.1, +49.9        +304.3, +64.6        +309.1, +59.5
insertion, flat, SS, TT, FF         551.8, 399.9, 316.7  523.3, 387.6, 313.2  522.0, 387.1, 313.0
skew, flat, SS, TT, FF              76.1, 48.2, 32.9     58.9, 49.2, 58.3     62.7, 53.2, 59.2
mean arrival, top ``clk``, SS, TT,  472.0, 348.9, 281.1  462.7, 341.0, 274.0  461.2, 340.3, 273.4
FF
PHY lead SS                         289.4 to 319.1       298.9 to 321.4       284.0 to 308.4
PHY lead TT                         219.2 to 236.5       230.4 to 245.6       220.9 to 240.6
PHY lead FF                         180.9 to 193.2       191.6 to 202.8       185.4 to 202.1
PHY lead margin, SS top, FF bottom  20.9, 40.9           18.6, 51.6           31.6, 45.4
top drop ``VDD`` (worst partition)  1.30% (``u_corr1``)  1.18% (``u_corr3``)  1.18% (``u_corr3``)
top drop ``VSS`` (worst partition)  1.36% (``u_corr2``)  1.72% (``u_corr2``)  1.72% (``u_corr2``)
partition drop ``VDD``, ``VSS``     0.76%, 0.54%         0.72%, 0.51%         0.72%, 0.51%
``VDDA`` drop at 60 mA              1.29% (9.04 mV)      1.29% (9.04 mV)      1.29% (9.04 mV)
power, partition, mW                55.04                54.93                54.93
power, top with partitions, mW      297.32               297.02               297.08
cells at synthesis, partition, top  9,717, 8,978         9,717, 8,955         9,717, 8,955
final cells, partition, top's own,  12,014, 25,150,      12,234, 31,748,      12,234, 31,283,
flat                                73,206               80,684               80,219
SLVT share, partition, top, flat    5.44%, 8.30%, 6.43%  5.89%, 9.40%, 7.27%  5.89%, 13.04%, 8.68%
chains 16 to 19 (flops)             1,062, 1,066,        1,064, 1,061,        1,064, 1,061,
                                    1,058, 65            1,061, 65            1,061, 65
wire, partition, um                 72,743.5             71,690.2             71,690.2
wire, top, um                       421,879              417,067.6            422,491.8
top layout, 8 threads               see below            3.2 min              2.3 min
=================================== ==================== ==================== ====================

The top's worst setup path at SS is now ``tu_sync`` into
``u_framer.sync_pulse``, launched at the top's mean arrival (+145.0 ps),
followed by ``u_merge.tx_data[16]`` into the PHY (+176.4 ps). The setup
margin made the top's
repair size 596 cells up and swap 1,993 to another threshold voltage after
global route (279 and 1,179 in run t18), which raised the top's SLVT share
from 9.40% to 13.04% of its own cells, within the 28% bar. Shift setup fell
by 60 ps at SS, on ``scan_en`` to a partition's clock gate, with over 3.6 ns
to spare. Release 1.1's top layout was release 1.0's flow (2.5 min at four
threads) plus an ECO session of about 1.0 minute and a final stage of
0.5 minute.

Weaknesses and what was not checked
===================================

* ``tu_sync`` from the chip's launch is still the worst flat setup path,
  +44.2 ps at SS (run f20). Its one hold buffer was inserted against the
  top's own constraints, under which it keeps +145.0 ps, well over the 75 ps
  setup margin, so the margin does not protect setup from the chip's
  launch.
* The setup margin of 75 ps is a figure of the flow's estimate after global
  route; it is not a bound on sign-off's slack, which came out at +145.0 ps.
* The PHY lead is still set on placement parasitics, and routing moved its
  latest register at SS about 9 ps later than the estimate.
* The top's SLVT share rose from 9.40% to 13.04% of its own cells with the
  setup margin, and its leakage with it; the top's power moved by 0.06 mW.
