.. ---------------------------------------------------------------------------
.. c23-t29-release-1.4.rst: record of release 1.4, spare cells
.. ---------------------------------------------------------------------------

==============================================================
Release 1.4: spare cells in the base layers (runs c23 to f30)
==============================================================

Release 1.4 adds spare cells to release 1.3's routed layouts of both levels
and changes nothing else (*Kasai-XENG specification*, Section 16); the run
of Section 8 (runs c25, t30 and f30, commit bcd4efe) released it. This
record gives the runs, the spares, the verdicts, and every figure against
release 1.3's release run (c22, t27 and f27), each change with its cause.
Slack is in ps, setup at SS and hold at FF unless stated.

1 Runs
======

The runs are given in the following table.

===== ========= ======= ============================================================
Run   Level     Commit  What and result
===== ========= ======= ============================================================
c23   xeng_corr 4cd0380 sign-off of the first layout with spares, the scan-input
                        hold pass at its routed 6 ps on every scan input: SIGNOFF
                        PASS, but hold at FF fell from +18.0 to +9.4 ps on the new
                        link ``spare_dump_1_flop0/QN`` to
                        ``u_mac.operand_b_q[10]/SI``, which the pass had left at
                        +9.8 ps on the flow's extraction
t28   xeng_top  4cd0380 sign-off of that top, stopped after 18 checks had passed,
                        since the layouts changed with the fix of c23's finding
c24   xeng_corr 93bd093 sign-off with the spare links held to 20 ps in the hold
                        pass (commit 19799e5) and ``--record``: SIGNOFF PASS, 31
                        checks passed, antenna, levels and record not applicable
t29   xeng_top  93bd093 the same at the top: SIGNOFF PASS, 32 checks passed, antenna
                        and record not applicable; the level check reads c24
f29   flat      2e514b7 the project's own checks on the layouts of c24 and t29, and
                        the hand-off folder and its timing
===== ========= ======= ============================================================

Commits 93bd093, 2e514b7, 1cf7827 and bcd4efe differ in the recorded
figures, tool notes and the clock comparisons' scripts; the layouts that
they build are byte for byte the same. The DEFs' SHA-256 sums of c24 and
t29 are given in the following table.

========================================== ================================================================
File                                       SHA-256
========================================== ================================================================
``xeng_corr/spare/6_final.def``            699345b451f967a0389aa20eae5283bc923640cb3a409c920de38de4f3be437c
``xeng_top/eco/6_final.def``               24890df037c6953636360588f101bf7d3b2462b21f083041261d4a09a54ed38d
========================================== ================================================================

2 Spares
========

The clusters, as the spare stage placed them, are given in the following
table. Offset is the cluster's centre from its part's centroid, and leaf
distance is from the spare flop to the nearest other flop on its leaf and
to the leaf's driver.

===================== ====================== ======= ========= =====================================
Cluster               Centre (um)            Offset  Threshold Spare flop: leaf, nearest flop, driver
===================== ====================== ======= ========= =====================================
top apb_0             (6.72, 155.77)         0.4     RVT       clknet_leaf_1_pclk, 1.1, 3.0 um
top apb_1             (7.04, 173.80)         0.2     RVT       clknet_leaf_3_pclk, 1.4, 4.2 um
top status_0          (13.54, 159.67)        0.2     RVT       clknet_leaf_28_clk, 1.0, 3.6 um
top status_1          (14.72, 176.01)        0.3     RVT       clknet_leaf_33_clk, 0.6, 2.1 um
top framer_0          (86.35, 120.05)        0.4     RVT       clknet_leaf_23_clk, 0.8, 3.0 um
top framer_1          (159.89, 122.30)       1.1     RVT       clknet_leaf_40_clk, 4.0, 27.1 um
top set0_0            (40.76, 127.86)        0.2     RVT       clknet_leaf_38_clk, 3.3, 11.3 um
top set1_0            (272.28, 124.51)       0.2     SLVT      clknet_leaf_17_clk, 31.9, 36.9 um
top merge_0           (158.65, 123.69)       1.0     RVT       clknet_leaf_40_clk, 4.0, 31.1 um
top merge_1           (327.23, 143.32)       0.4     RVT       clknet_leaf_17_clk, 32.0, 43.9 um
top sync_0            (4.16, 137.53)         0.1     RVT       clknet_leaf_25_clk, 0.5, 23.8 um; the
                                                               asynchronous-reset flop on the same
                                                               leaf, 0.5, 23.3 um
top crossing_0        (75.42, 116.44)        0.1     RVT       clknet_leaf_22_clk, 0.8, 8.3 um
top crossing_1        (275.77, 117.59)       0.3     RVT       clknet_leaf_18_clk, 29.6, 36.4 um
partition control_0   (47.62, 72.75)         0.4     RVT       clknet_leaf_20_clk, 0.8, 2.8 um
partition control_1   (54.69, 80.64)         0.0     RVT       clknet_leaf_25_clk, 1.9, 1.4 um
partition sample_0    (34.88, 83.54)         0.1     RVT       clknet_leaf_30_clk, 1.6, 6.5 um
partition dump_0      (44.12, 25.64)         4.7     RVT       clknet_leaf_22_clk, 3.0, 47.7 um
partition dump_1      (30.69, 61.44)         5.8     RVT       clknet_leaf_21_clk, 0.6, 4.7 um
partition adders_0    (43.89, 22.90)         5.2     RVT       clknet_leaf_22_clk, 3.0, 50.6 um
partition adders_1    (44.10, 60.95)         6.4     RVT       clknet_leaf_20_clk, 7.8, 12.0 um
===================== ====================== ======= ========= =====================================

The partition's dump and adder clusters stand 4.7 to 6.4 um off their
centroids because the middle macros and their halos stand there. In the
partition's dump and adder regions and at the top's east end every nearby
leaf is gated, so their spare flops hang on the nearest ungated leaf, far
from its driver or from its flops.

The spares add 105 cells and 189 ties, 19.80 um2 (1.04% of the standard
cells), in the partition, and 196 cells and 354 ties, 37.28 um2 (1.02%),
at the top. The stage removed 182 fillers in the partition and 362 at the
top for them, and the hold passes 3 and 15 more for their buffers
(``doc/spares``).

3 Verdicts
==========

The last lines of the two sign-off reports read as follows.

.. code-block:: text

   SIGNOFF PASS xeng_corr: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS xeng_top: 32 passed; not applicable: antenna, record

The record check is not applicable because ``--record`` wrote the figures
to ``runs/signoff.csv``. The frozen check passes at both levels against
release 1.3's routed DEFs (``make release-1.3``): placement, ports, pins
and outline with 0 changes; cells added 305 and 563, removed, resized and
moved 0, nets rerouted 232 and 662. Every own check passed in run f29.

4 Figures against release 1.3
=============================

The figures are given in the following table, release 1.3 first.

=================================== ===================== ===================== ===========================================
Figure                              Release 1.3           Release 1.4           Cause
=================================== ===================== ===================== ===========================================
partition setup SS / TT / FF        +20.6 / +157.7 /      +20.6 / +157.5 /      leaf clocks moved by the spares
                                    +198.9                +199.2
partition hold SS / TT / FF         +43.0 / +27.3 / +18.0 +43.0 / +27.8 / +18.1 the same
top setup SS / TT / FF              +99.8 / +172.0 /      +99.5 / +170.8 /      the same; the worst path ends at
                                    +205.0                +205.2                ``u_merge.tx_data[2]``, a facing register
top hold SS / TT / FF               +39.8 / +27.1 / +16.8 +40.8 / +27.2 / +16.3 FF: ``u_set0.read_valid``'s leaf took
                                                                                the set-0 spare flop, +0.40 ps
top shift setup SS                  +3,291.5              +3,292.1              as above
flat setup SS / TT / FF             +20.6 / +172.0 /      +20.6 / +170.8 /      TT: ``tu_sync`` from the mean arrival,
                                    +225.4                +225.4                which the spares' later pins raise
flat hold SS / TT / FF              +43.0 / +27.1 / +16.8 +43.0 / +27.2 / +16.3 as the top's
flat shift setup SS, hold FF        +3,291.8, +16.8       +3,292.4, +16.3       as above
``scan_en`` hold SS / FF            +145.9 / +63.2        +147.0 / +63.6        clock arrivals
``tu_sync`` from the chip's launch  +28.7 / +18.0         +28.7 / +18.0         no spare on its leaf; its clock arrival
setup SS / hold FF                                                              is unchanged to 0.01 ps
``tu_sync`` FF launch against the   282.0 of 302.9        282.0 of 300.4        the SS insertion rose 4.4 ps
scaled tree
insertion SS / TT / FF, flat        544.7 / 409.8 / 339.6 549.1 / 414.4 / 343.2 the latest sinks are spare flops on long
                                                                                leaf branches (``spare_adders_0`` in
                                                                                ``u_corr0``, ``spare_merge_0``)
skew SS / TT / FF, flat             48.3 / 50.9 / 62.3    52.7 / 55.6 / 66.0    the same
clock slew TT, sign-off             27.2 (partition),     41.8, 41.4            ``spare_adders_0_flop0`` 50.6 um and
                                    35.2 (top)                                  ``spare_merge_1_flop0`` 43.9 um from
                                                                                their leaves' drivers
PHY lead SS                         256.6 to 291.9        256.6 to 292.3        facing registers +0.40 ps at most
PHY lead TT                         214.5 to 239.5        214.5 to 239.8        +0.30 ps at most
PHY lead FF                         191.3 to 211.2        191.3 to 211.5        +0.24 ps at most
IR VDD / VSS, partition             0.81% / 0.74%         0.81% / 0.74%         unchanged
IR VDD / VSS, top                   0.95% / 1.40%         0.95% / 1.40%         unchanged (1.4036 to 1.4040%)
``VDDA`` drop at 60 mA              1.29%                 1.29%                 unchanged
power TT, partition / top           62.02 / 329.2 mW      62.04 / 329.3 mW      spare flops' clocks and the new wires
standard-cell area, partition / top 1,878.4 / 3,604.8 um2 1,899.0 / 3,643.0 um2 spares, ties and hold buffers
placed utilization, partition       54.5% placed, 56.5%   54.5% placed, 56.8%   the same
                                    final                 final
SLVT share partition / top / flat   5.77 / 18.32 / 10.53% 5.74 / 18.20 / 10.45% spares mostly at RVT
scan-input hold buffers, top        4,608                 4,608 and 13          spare links held to 20 ps
scan chains, partition              645, 646, 645, 646    645, 648, 649, 647    7 spare flops
scan chains, top's own              1,064, 1,061, 1,061,  1,070, 1,063, 1,064,  14 spare flops, of which 13 scan flops
                                    65                    67
flops off the chains, top           9                     10                    the spare asynchronous-reset flop
equivalence compare points,         8,948                 8,955                 the 7 spare flops; 192 on random cycles
partition                                                                       in both
throughput, coverage, mutants       119.93; 100%/100%;    the same              function unchanged
                                    29/30, 18/20 and
                                    19/20
hand-off timing                     24 of 24, flat within 24 of 24, flat within rebuilt views; levels to 0.01 ps
                                    0.04 ps               0.05 ps
=================================== ===================== ===================== ===========================================

5 Clock arrival register by register
====================================

``make top-clock-compare`` and ``make corr-clock-compare`` time the final
layouts and release 1.3's with the flow's parasitics and the derates off,
one corner a session, and list every PHY-facing and ``tu_sync`` capture
register with both arrivals (``runs/clock/``). The summary is given in the
following table, as the largest change of any register of each kind.

========================== ============ ============ ============
Registers                  SS           TT           FF
========================== ============ ============ ============
``u_phy/clk``              0.00         0.00         0.00
132 PHY-facing registers   +0.40        +0.30        +0.24
``tu_sync`` capture        0.00         0.00         0.00
4 partition clock pins     +0.01        +0.01        +0.01
8 bank clock pins          +0.05        +0.04        +0.02
3,058 top ``clk`` flops    +6.94        +5.22        +4.30
69 top ``pclk`` flops      +1.16        +0.91        +0.77
2,590 partition flops      +6.12        +4.33        +3.43
========================== ============ ============ ============

The largest changes are on the leaves that took a spare flop and were
routed again: ``u_set1.select`` on ``clknet_leaf_17_clk`` at the top, and
``u_sample.buffer`` on ``clknet_leaf_30_clk`` in the partition. The
partition's latest register, which its abstract gives the top, moved from
523.5 to 526.9 ps at SS on the top's insertion report.

6 Scan-input hold
=================

The partition's stage found 8 scan inputs under their margin (worst -1.1 ps
at ``spare_dump_0_flop0/SI``), all on spare links, and added 11 buffers in
one round; the worst scan input then had +18.2 ps on the flow's extraction.
The top's routed ECO found 9 (worst -2.5 ps at ``u_merge.entry[981]/SI``,
behind ``spare_sync_0_flop0``), all on spare links, and added 13; the worst
then had +16.8 ps. No other scan input was under 6 ps, so release 1.3's
4,608 scan-input hold buffers stand. The router reported no violation
after any stage.

7 Clock trace check seen failing
================================

``make corr-spare-bad`` and ``make top-spare-bad`` run each stage with its
first spare scan flop of ``clk`` put on the nearest gated leaf. Both stages
failed on their trace check, as they must, before any routing:

.. code-block:: text

   spare clock trace: FAIL spare_control_0_flop0: clknet_leaf_9__03112_ <- clkbuf_leaf_9__03112_ (BUFx8_ASAP7_75t_L) / ... / _03112_ <- u_mac.u_mac_gate.u_icg (ICGx1_ASAP7_75t_R) / ...
   spare clock trace: FAIL spare_status_0_flop0: clknet_leaf_0__04499_ <- clkbuf_leaf_0__04499_ (BUFx8_ASAP7_75t_SL) / ... / _04499_ <- u_merge.gen_entry\[2\].u_entry_gate.u_icg (ICGx1_ASAP7_75t_R) / ...

8 Release run
=============

The release run is given in the following table.

============================ ==================================================
Item                         Value
============================ ==================================================
command                      ``make signoff THREADS=4 SIGNOFF_ARGS=--release``
commit                       bcd4efe (bcd4efe369acafc93695e6fc17d035af0ac0e797)
tree                         a clean clone of that commit, with ``build/``
                             linked to an empty folder outside the clone
machine                      15 cores; layout at 4 threads, sign-off with 8
                             jobs at the partition and 14 at the top
start and end                2026-12-22 06:09:33 and 06:58:19 UTC
wall time                    48 min 46 s: both layouts from the sources and
                             release 1.3's rebuild beside them 4 min, the
                             partition's sign-off 8.5 min, the top's 21.5 min,
                             the own checks 6.5 min, the hand-off folder 4 min
                             and the hand-off timing 4.5 min
exit status                  0; ``build/signoff-failed`` was not written
============================ ==================================================

Commit bcd4efe differs from commit 93bd093, on which runs c24 and t29 ran,
in the recorded figures, tool notes, the partition's clock comparison and
the comparison's listing alone; no layout input changed. The verdicts are
given in the following table.

===== ========= ================================================================
Run   Level     Result
===== ========= ================================================================
c25   xeng_corr SIGNOFF PASS at the release bars: 32 checks passed, antenna and
                levels not applicable
t30   xeng_top  SIGNOFF PASS at the release bars: 33 checks passed, antenna not
                applicable; the level check reads run c25's report
f30   flat      every own check passed: scan chains and shift at both levels,
                the reset check, the cell share, flat timing in both modes at
                SS, TT and FF, the ``VDDA`` drop, the proof of the partition's
                final netlist, the hand-off's plain SDC (12 files) and the
                hand-off timing with 24 of 24 figures
===== ========= ================================================================

.. code-block:: text

   SIGNOFF PASS xeng_corr: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS xeng_top: 33 passed; not applicable: antenna

Both lock checks pass (3 of 3 items). The frozen check passes at both
levels against release 1.3's routed DEFs, which ``make release-1.3`` built
again from commit 08a0f15 in the same run, where all seven of its checksums
matched. The record check passes at both levels against
``runs/signoff.csv`` as runs c24 and t29 wrote it.

Both DEFs, the top's synthesized netlist and both final databases and
netlists equal those of runs c24 and t29 byte for byte. Every sign-off
figure equals that of runs c24 and t29 except the RTL simulation's wall
time, and the flat, scan, cell-share and hand-off comparison logs equal
those of run f29 apart from the folder's name. The DEFs' sums are given in
the following table.

========================================== ================================================================
File                                       SHA-256
========================================== ================================================================
``xeng_corr/spare/6_final.def``            699345b451f967a0389aa20eae5283bc923640cb3a409c920de38de4f3be437c
``xeng_top/eco/6_final.def``               24890df037c6953636360588f101bf7d3b2462b21f083041261d4a09a54ed38d
========================================== ================================================================

``make release-1.4`` (``release/release-1.4.sha256``, seven files listed by
``make release-sums`` in the release run's clone) rebuilt release 1.4 from
commit bcd4efe to the same seven checksums in 3 min 46 s at 4 threads. With
the partition DEF's sum changed by one digit, ``sha256sum -c`` reported
that file FAILED and ``make release-1.4`` stopped with an error.
