.. ---------------------------------------------------------------------------
.. p1-t26-bench-periods.rst: record of the testbench at any core period
.. ---------------------------------------------------------------------------

===============================================
Release 1.3: the testbench at any core period
===============================================

Release 1.3's top was open on five sign-off rows that all came from the
testbench's run ``test=apb,station`` at 833 ps (``c17-t25-release-1.3.rst``,
Section 8). The design was not at fault: the bench's STATION plan could
reach its coverage goal at 941 ps only. This record covers the change of
the bench that lets its goals be reached at every core period from 0.80 to
1.00 ns, the times in ns that the bench writes, and sign-off of both levels
at 833 ps on the changed bench. No RTL, constraint, layout script or limit
changed.

Runs p1 and p2 are every run of the top's bench on the RTL at 0.80, 0.833,
0.941 and 1.00 ns (``make bench-periods``, the four-state simulator), p1 on
the bench of commit eab55a9 and p2 on that of commit 8dce8b0. Runs c21, t26
and f26 are ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on commit
8dce8b0: sign-off of the partition and of the top, and the project's own
checks with the hand-off timing.

1 Cause
=======

A STATION write loads the core's copy at the third ``clk`` edge after the
request rises, two ``pclk`` edges after the write's setup edge ``S``
(*Kasai-XENG interface*, Section 6.3). Moving ``S`` by one ``pclk`` edge
moves the load by 12.005 edges at 833 ps, so for a given header the plan
can only choose the one load that falls nearest the header's ``tx_sop``
rise. Headers rise on the corner-turn reader's slot grid, every 40 edges
from the core's release, and the old plan took the round-1 header of every
block, whose rises lie 5,125 edges apart. At 833 ps that step is almost
exactly twice the 2,497 edges in which the ``pclk`` phase walks by one
``clk`` edge, so every write of the run loaded an odd number of edges from
its header's rise. At 1.00 ns a ``pclk`` period is 10 edges and 40 edges
are four whole periods, so the phase never walks and every load of a run
lies at the same offset. At 0.80 ns 40 edges are 3.2 ``pclk`` periods, and
the offsets repeat every five slots.

2 Change
========

The STATION plan of ``test=station`` (``tb/xeng_tb.sv``) now predicts the
rise of each header and chooses where it lies.

* Every block of traffic starts a whole number of slots after the first
  one: the traffic thread completes the rate pattern and adds idle cycles
  up to the next multiple of 40 edges. A header then rises exactly as many
  edges after the reference block's header as its block was queued after
  the reference block. The first whole block after each release is the
  reference, and its round-0 header gives the grid.
* For each block the thread chooses 0, 1 or 2 idle slots ahead of it and
  which of its two headers the block's write takes, so that the write's
  predicted load lands at the offset of -1, 0, +1, -2 or +2 that has been
  met least, the goal's three first. Each choice uses ``plan_setup`` and
  ``predict_load`` as before, and only loads whose edge is exact count.
* Where no missing offset of the goal can be reached from the next three
  blocks with any choice, the bench pulses ``rst_n`` and releases it at the
  edge that puts the slot grid where the missing offset lies 300 slots on,
  from the grid's phase against the release measured on the reference.
* The run makes 16 writes, as before, and goes on to at most 32 while an
  offset of the goal is missing. Its time limit grows from 150 to 250 us: a
  bench whose goal is out of reach runs all 32 writes, with three resets at
  1.00 ns, inside it (``make bench-periods-bad`` and the two runs below).

``pclk`` stays the specification's 100 MHz clock, asynchronous to ``clk``.
The goal, its failure message and every check of the run are unchanged, and
every write's checks run as before. The run prints how many planned writes
met the predicted rise, 16 of 16 at each period of run p2.

The offsets that the STATION run reached at each period are given in the
following table, as offset:count over its writes with an exact load.

======== ======= ============================================== ====================================================
Period   Run     Offsets reached                                Verdict
======== ======= ============================================== ====================================================
0.80     p1      -6:2 -3:4 -1:2 2:4 4:4                          FAIL, goal not reached
0.833    p1      -5:1 -3:4 -1:4 3:3 5:4                          FAIL, goal not reached
0.941    p1      -5:2 -4:1 -2:2 -1:2 0:2 1:1 2:2 3:1 4:2 5:1     pass
1.00     p1      -5:8 5:8                                        FAIL, goal not reached
0.80     p2      -1:4 0:1 1:3 2:2 4:4 5:2                        pass, two resets that move the grid
0.833    p2      -4:1 -2:2 -1:3 0:3 1:3 2:3 3:1                  pass
0.941    p2      -4:1 -2:3 -1:3 0:2 1:2 2:4 3:1                  pass
1.00     p2      -5:1 -1:1 0:1 1:13                              pass, three resets that move the grid
======== ======= ============================================== ====================================================

The STATION test took 95.3, 90.6, 102.2 and 138.8 us at 0.80, 0.833, 0.941
and 1.00 ns in run p2. With the goal made unreachable, as
``make bench-periods-bad`` does, all 32 writes ran within the limit at
0.80 and 1.00 ns.

3 Times in ns
=============

Each time that the bench writes in ns and that names a phase is now taken
from a period or checked at run time against the phase that it names, with
a failure that starts ``bench:``. The phases of a STATION write are counted
from ``S``: the request rises at ``S + 20`` ns, the core loads at the edge
that ``predict_load`` gives, the request falls at ``S + 50`` ns and the
core's acknowledge three ``clk`` edges later. A time within 20 ps of a
boundary is in neither phase and fails. The ``rst_n`` pulses of
``test=station_core_reset`` are moved clear of clock edges before the check,
and the phases that they reach are given in the following table.

=============== ==================== ======================= =======================
Planned         Named phase          Falls at 941 ps         Falls at 833 ps
=============== ==================== ======================= =======================
S - 5.0         before S             S - 5.000               S - 4.699
S + 4.0         before the request   S + 4.000               S + 4.368
S + 14.0        before the request   S + 13.580              S + 14.292
S + 20.6        request high         S + 20.600              S + 20.864
S + 21.5        request high         S + 21.500              S + 21.500
S + 23.5        acknowledge high     S + 23.206              S + 23.203
S + 33.0        acknowledge high     S + 33.000              S + 33.000
S + 44.0        acknowledge high     S + 43.706              S + 44.000
S + 53.0        after the end        S + 53.000              S + 53.000
S + 75.0        after the end        S + 75.000              S + 75.350
S - 25.0, long  before S             S - 25.000              S - 24.698
S - 15.0, long  before S             S - 15.000              S - 15.000
S - 5.0, long   before S             S - 5.451               S - 5.000
S + 4.0, long   before the request   S + 4.000               S + 4.000
=============== ==================== ======================= =======================

Every pulse reached its named phase at 0.80 and 1.00 ns as well (run p2).
The other times are given in the following table.

============================================ ============================ =============================== ==========================
Time                                         Named phase                  941 ps and 833 ps               Now
============================================ ============================ =============================== ==========================
``clear_of_edges``, step off a ``pclk``      a reset edge clear of both   0.941 ns moved it by 0.941      one ``clk`` period
edge                                         clocks                       and 0.833 ns alike
``presetn`` at ``S + 4, 14`` ns              before the request (P at L,  the same                        checked at run time
(``test=station_apb_reset``)                 at L + 1)
``presetn`` at ``S + 21`` ns                 request high, before the     the same                        checked at run time
                                             load
``presetn`` at ``S + 31, 45`` ns             acknowledge high, after the  the same                        checked at run time
                                             load
resets at start-up, 0.1 ns after the         ``clk`` low, clear of the    0.100 ns before edge 1          checked at run time
falling edge                                 next rising edge
``rst_n`` in ``test=core_reset``, three      during a counter read        S + 4.8 to 5.7, S + 4.3 to 5.2  checked at run time
``clk`` cycles into the read
``presetn`` and access times of              fractions of a ``pclk``      2, 3, 4, 5 and 6 ns             0.2 to 0.6 ``pclk``
``test=apb_reset`` and ``test=apb``          cycle                                                        periods
throughput floor of ``test=workload``        106.0 Msamples/s at 941 ps   106.0 at both                   99.75 samples a thousand
                                                                                                          cycles: 106.0 at 941 ps,
                                                                                                          119.74 at 833 ps
============================================ ============================ =============================== ==========================

The throughput floor had held at 941 ps only and failed ``test=workload``
at 1.00 ns (99.90 Msamples/s in run p1). Per cycle it is the same at
941 ps, stricter at 833 ps than before, and lower at 1.00 ns, where no
grade runs. The limits' goal of 119.7 Msamples/s is judged by sign-off from
the run's figure.

Each new check was seen to fail on a bench changed for it: a ``rst_n``
pulse planned at ``S + 21.0`` ns for the phase "acknowledge high" failed
with ``bench: rst_n planned at S + 21.0 ns falls at S + 21.000 ns, request
high, not acknowledge high``; ``presetn`` at ``S + 24.0`` ns for "request
high" failed with ``bench: presetn planned at S + 24.0 ns falls
acknowledge high, not request high``; the start-up's resets moved to
0.35 ns failed with ``bench: resets fall at 0.350 ns, outside the low phase
of clk``; a counter read cut 80 cycles late failed with ``bench: the
counter read ended before rst_n fell``; and a floor of 108.0 Msamples/s at
941 ps failed with ``throughput 106.17 Msamples/s is under 108.00``.

4 Runs at four periods
======================

Run p1, on the bench of commit eab55a9, passed 44 of 48 runs: ``test=apb,station``
failed its goal at 0.80, 0.833 and 1.00 ns, and ``test=workload`` its
throughput floor at 1.00 ns. Run p2, on commit 8dce8b0, passed 48 of 48,
with the offsets of Section 2 and no warning from the simulator.
``make bench-periods-bad`` made the goal unreachable and saw the check fail.

5 Header queue mutant
=====================

The mutant that survived at the top in runs t20 and t21, and again in run
t26, holds the write enable of bit 1 of the merge's header-queue round bits
at 0 (``rtl/xeng_tx_merge.sv``, line 137). Two headers stand in the queue
at every push after the first: in ``test=workload`` at every period, 81 of
82 pushes came with the tail ahead of the head, 84 cycles before the
earlier round's send, or 44 where the reader waits a slot for the next set.
The round bit of entry 1 is nevertheless always 1: the reader pushes
rounds 0 and 1 alternately from its reset, and the queue's tail toggles at
every push from the same reset, so each entry's round bit always equals its
index. With the bit never written, the queue behaves the same whenever that
flop powers up at 1, and no sequence at the ports can set a power-up value.
Copies of the RTL with entry 1 never written, written at the head, written
inverted or with its sequence number never written failed 11 of the 12 runs;
entry 1's round bit held at 1 passed all 12. The case stands in the review
table (*Kasai-XENG design review*, Section 9), and the RTL is not changed.

6 Sign-off at 833 ps
====================

Both levels were signed off again at 833 ps on commit 8dce8b0, without the
release bars. The layouts did not change: both DEFs rebuilt at four and at
eight threads to the same bytes, no layout input changed after commit
c320521, whose release run repeated runs c19 and t24 bit for bit, and every
slack figure of runs c21 and t26 equals that of runs c19 and t24. The
DEFs' SHA-256 sums are given in the following table for later comparison.

================================================== ================================================================
DEF                                                SHA-256
================================================== ================================================================
``xeng_corr/base/6_final.def``                     ``12cb95fafa5c8d047aed78c0c8e6808948662b769dd2433d4f9b587635ebea8e``
``xeng_top/eco/6_final.def``                       ``2be11b44f70f4872c8ef06efc5588fcd74fad18f3a0d7d80d4814d9eddba14c5``
================================================== ================================================================

The function checks of both levels are given in the following table.

============================== ===================== =====================
Figure                         ``xeng_top`` (t26)    ``xeng_corr`` (c21)
============================== ===================== =====================
bench runs on the RTL          12 of 12              12 of 12
runs on both netlists          24 of 24              24 of 24
throughput, ``test=workload``  119.93 Msamples/s     119.93 Msamples/s
line coverage                  100% of 565           100% of 148
branch coverage                100% of 232           100% of 49
mutants caught, all            29 of 30               29 of 30
mutants caught, control        19 of 20               18 of 20
============================== ===================== =====================

At the top one drawn mutant was proved equivalent and two survived: the
read enable of a partition's accumulator held on, which only adds reads
that nothing uses, and the header queue's round bit of Section 5. At the
partition the survivors are those of run c19. The top's bench passes all 12
runs on the RTL, and the gate-level check passes each run on both netlists
from three random start states and from all ones.

The verdicts are given in the following lines of the two reports.

.. code-block:: text

   SIGNOFF FAIL xeng_corr (not signed off): 30 passed; failed: lock; not applicable: antenna, levels, record
   SIGNOFF FAIL xeng_top (not signed off): 30 passed; failed: lock, levels; not applicable: antenna, record
           fail files: 1 of 5 locked files are missing or changed: tb/xeng_tb.sv
           fail xeng_corr: build/signoff/xeng_corr/report.json says FAIL

Both levels pass every check but the lock, and the top's level check
fails because the partition's report does, on the lock alone. The slack,
power, IR and area figures equal those of runs c19 and t24: setup +20.6 ps
and hold +18.0 ps in the partition, setup +99.8 ps and hold +16.8 ps at
the top, 62.0 mW and 329.2 mW, and ``runs/signoff.csv`` did not change.

The project's own checks on the same layouts (run f26) all pass with the
figures of run f24: flat setup +20.6 ps at SS and hold +16.8 ps at FF,
``tu_sync`` +28.7 ps of setup at SS from 595 ps and +18.0 ps of hold at FF
from 282 ps, insertion 544.7, 409.8 and 339.6 ps and skew 48.3, 50.9 and
62.3 ps at SS, TT and FF, the PHY lead 256.6 to 291.9 ps at SS and 191.3 to
211.2 ps at FF, ``VDDA`` at 1.291%, scan shift through every chain at both
levels, the reset and cell-share checks, and the hand-off timing with 24 of
24 figures. Release 1.2 was built from its commit in the same build folder
and matched its checksums.

7 Not checked or open
=====================

* The bench differs from its locked copy, so sign-off's lock check fails at
  both levels on ``tb/xeng_tb.sv``. Sign-off admits no pending row for the
  lock ("the lock can't be left open"), so the row is not in
  ``signoff/pending``, and both levels read SIGNOFF FAIL with the lock as
  their one failed check until the locked copy is renewed from commit
  8dce8b0. CI leaves out meanwhile the lock and sign-off's early
  constraint checks, which always include the lock and admit no pending
  row for it either; runs c21 and t26 judged the constraints in full.
* The four-period runs use the four-state simulator. Sign-off runs the
  bench in Verilator at 833 ps only.
* At 0.80 and 1.00 ns the STATION goal is reached only after core resets
  that move the slot grid, two and three in run p2. Headers after each
  reset carry flag 0 until the resend, which the model checks, and the
  planned writes come long after it.
