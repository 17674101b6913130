.. ---------------------------------------------------------------------------
.. c26-t31-snapshot-handshake.rst: record of the snapshot handshake change
.. ---------------------------------------------------------------------------

==========================================================
Snapshot handshake change (runs p3, c26, t31 and f31)
==========================================================

A counter or STATUS read that ended within three ``pclk`` edges of
``rst_n`` falling could end OKAY with the cleared counters. The status
block's snapshot register had no reset term and loaded on
``request_sync & ~acknowledge``. The core reset cleared the acknowledge, but
the synchronized request stays high until the APB side sees the core reset
flag, so from the second ``clk`` edge of the reset the snapshot took the
cleared values while the APB side could still end the read on the
acknowledge that it had synchronized before the reset. After a short pulse
the core also acknowledged the stale request again and loaded the values
from after the reset. In silicon the 32 bits changed at a ``clk`` edge
unrelated to the ``pclk`` edge that loads ``apb_prdata``.

The fix (commit 2f9725c) adds a flag that the core reset sets and a low
synchronized request clears. It gates the acknowledge and the load, and
the core reset gates the load too (*Kasai-XENG specification*, Section
7.4). The STATION copy in the merge needs no change: it loads from
the APB side's holding register, which cannot load while the request or the
synchronized acknowledge is high. The top was laid out again from its
synthesis; the partition's layout did not change. Commit 54b8880 also
narrowed the top's unread-input allowance to write-data bits 7 to 31 and
added the planted fault ``unread_station_bit``. Slack is in ps, setup at SS
and hold at FF unless stated.

1 Runs
======

The runs are given in the following table.

===== ========= ======= ============================================================
Run   Level     Commit  What and result
===== ========= ======= ============================================================
p3    top RTL   2f9725c ``test=core_reset`` at 0.80, 0.833, 0.941 and 1.00 ns in the
                        four-state simulator, and every run of the bench at those
                        periods (``make bench-periods``): 48 of 48 pass; on the RTL
                        of commit 3b76266 with the same testbench the
                        ``core_reset`` run fails at all four periods
c26   xeng_corr 54b8880 sign-off with ``--record``: SIGNOFF PASS, 31 checks passed,
                        antenna, levels and record not applicable
t31   xeng_top  54b8880 sign-off with ``--record``: SIGNOFF PASS, 32 checks passed,
                        antenna and record not applicable; the level check reads
                        c26
f31   flat      54b8880 the project's own checks on the layouts of c26 and t31, the
                        hand-off folder and its timing
===== ========= ======= ============================================================

The DEFs' SHA-256 sums are given in the following table. The partition's
equals release 1.4's (runs c24 and c25).

========================================== ================================================================
File                                       SHA-256
========================================== ================================================================
``xeng_corr/spare/6_final.def``            699345b451f967a0389aa20eae5283bc923640cb3a409c920de38de4f3be437c
``xeng_top/eco/6_final.def``               a0f0685a207d41b9fce0fdf974b5158aab0c68cade2bd99618789be726f77f87
========================================== ================================================================

2 Testbench
===========

The testbench's ``test=core_reset`` run reads MALFORMED 32 times, at counts
1 to 32, each read hit by an ``rst_n`` pulse of 3 or 200 ``clk`` cycles
that falls 13 to 41 ns after the edge that sees its setup phase. On the RTL
of commit 3b76266 it fails at every period in the four-state simulator and
in sign-off's bench run:

.. code-block:: text

   BENCH FAIL read of MALFORMED at 9 ended 3 pclk edges after rst_n fell, with 00000000 pslverr 0
   FAIL  bench        15 of 16 items passed, 91 s
           fail run/test=core_reset,station_core_reset: BENCH FAIL read of MALFORMED at 9 ...

With the fix it passes at every period, and so does every other run:

.. code-block:: text

   0.80     test=core_reset,station_core_reset       PASS
   0.833    test=core_reset,station_core_reset       PASS
   0.941    test=core_reset,station_core_reset       PASS
   1.00     test=core_reset,station_core_reset       PASS
   48 of 48 runs passed
   PASS  bench        16 of 16 items passed, 90 s

Sign-off's function checks on the new RTL (run t31): bench 16 of 16,
coverage 100% of 568 lines and 234 branches, mutants 29 of 30 (one more
proved equivalent) and 19 of 20, the survivor being the header queue's
round bit of ``doc/design_review.rst``, TB-3, as before.

3 Layout
========

At four threads the top's synthesis took about three minutes and its
layout, from the floorplan through the spare stage and the routed ECO to
the final stage, about four. Synthesis gave 8,981 cells (9,002 before). The repair at global route inserted 7,846
buffers, against 10,810 in release 1.3's layout, and the standard-cell area
fell from 3,643.0 to 3,485.9 um2. The spare stage placed the 13 clusters by
the same queries, each within 0.7 um of its part's centroid, 196 cells and
354 ties (1.07% of the top's standard-cell area), and removed 344 fillers;
every spare flop traced to its port through buffers alone. The routed ECO
changed one ``tu_sync`` cell's threshold and put 12 hold buffers on 9 scan
inputs (18 fillers removed), and the router reported no violation. 4,603
scan-input hold buffers stand from placement (4,608 before). The chains of
the top hold 1,070, 1,064, 1,064 and 67 flops, and the scan check shifts
through them.

Sign-off's frozen check of the top now keeps release 1.3's ports, pin
shapes and outline (0 changes each); its figures count 20,046 cells moved,
since the top was placed again. The partition's check keeps placement as
well, with 0 cells moved, resized or removed.

4 Figures
=========

Every figure is given in the following table against release 1.4's
release run (c25, t30 and f30).

=================================== ===================== ===================== ===========================================
Figure                              Release 1.4           c26, t31, f31         Cause
=================================== ===================== ===================== ===========================================
partition, every figure             as c24                equal                 same layout, same DEF
top setup SS / TT / FF              +99.5 / +170.8 /      +90.9 / +164.9 /      the worst path at SS is now ``tu_sync``
                                    +205.2                +201.5                at its port budget (0.47 ns), on the
                                                                                new tree's arrival
top hold SS / TT / FF               +40.8 / +27.2 / +16.3 +44.4 / +27.0 / +11.8 FF: ``scan_in[16]`` to
                                                                                ``u_status.u_overruns.low[15]/SI``
top shift setup SS                  +3,292.1              +3,438.0              the new placement
flat setup SS / TT / FF             +20.6 / +170.8 /      +20.6 / +164.9 /      SS in the partition, as before
                                    +225.4                +202.2
flat hold SS / TT / FF              +43.0 / +27.2 / +16.3 +43.0 / +27.0 / +11.8 as the top's
flat shift setup SS, hold FF        +3,292.4, +16.3       +3,438.4, +11.8       as above
``scan_en`` hold SS / FF            +147.0 / +63.6        +83.5 / +23.7         the new placement
``tu_sync`` from the chip's launch  +28.7 / +18.0         +27.2 / +16.1         the new tree and placement
setup SS / hold FF
``tu_sync`` FF launch against the   282.0 of 300.4        282.0 of 284.3        earliest sink at FF 264.2 ps against SS
scaled tree                                                                     insertion 552.9 ps
insertion SS / TT / FF, flat        549.1 / 414.4 / 343.2 552.9 / 414.4 / 338.9 latest at ``u_merge.entry[86]``
skew SS / TT / FF, flat             52.7 / 55.6 / 66.0    81.5 / 68.4 / 74.7    the new tree, within the 100 ps bound
clock slew TT, sign-off, top        41.4                  44.4                  ``spare_set1_0_flop0``
PHY lead SS                         256.6 to 292.3        266.0 to 280.3        window 140 to 340 ps
PHY lead TT                         214.5 to 239.8        216.8 to 225.2
PHY lead FF                         191.3 to 211.5        188.6 to 197.4
IR VDD / VSS, top                   0.95% / 1.40%         0.95% / 1.40%         unchanged
``VDDA`` drop at 60 mA              1.29%                 1.29%                 unchanged
power TT, partition / top           62.04 / 329.3 mW      62.04 / 329.2 mW
standard-cell area, top             3,643.0 um2           3,485.9 um2           less repair at global route
SLVT share partition / top / flat   5.74 / 18.20 / 10.45% 5.74 / 15.36 / 9.26%  the same
scan-input hold buffers, top        4,608 and 13          4,603 and 12          placement and routed ECO
scan chains, top                    1,070, 1,063, 1,064,  1,070, 1,064, 1,064,  the flag's register
                                    67                    67
equivalence, top                    proved                proved, 3,274         sign-off's check
                                                          registers
throughput                          119.93 Msamples/s     119.93 Msamples/s     unchanged
=================================== ===================== ===================== ===========================================

The own checks of run f31 all passed: scan chains and shift at both
levels, the reset check, the cell share, flat timing in both modes at SS,
TT and FF, the ``tu_sync`` launch, the ``VDDA`` drop, the proof of the
partition's final netlist ("equivalence: proved equal") and the hand-off
timing, with 24 of 24 figures within 0.5 ps (each level equal to sign-off's
to 0.01 ps, flat within 0.05 ps). ``make signoff THREADS=4
SIGNOFF_ARGS=--record`` took 68 minutes with the layouts already built and
other simulations running beside it.

5 Unread-input allowance
========================

The top's structure check listed ``apb_pwdata`` whole under its
unread-input allowance, which also allowed bits 0 to 6 that CTRL and
STATION read. The entry now lists bits 7 to 31 one by one. The fault
``unread_station_bit`` disconnects the load of ``apb_pwdata[6]`` in the
final DEF. On that DEF the structure check with the old entry passed the
item, and with the new one failed it:

.. code-block:: text

   old entry:  pass unread_input: 0 unlisted unread inputs
   new entry:  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[6]

In run t31 the faults check caught it: ``unread_station_bit caught by
structure:unread_input``, and the structure check passed all 7 items on
the real layout.

6 Not checked
=============

The clock arrival of each register was not compared with release 1.4's
layout register by register (``make top-clock-compare`` compares with
release 1.3's); the top was placed and clocked again, so its arrivals are
judged by sign-off and the flat checks against their bounds.
