.. ---------------------------------------------------------------------------
.. c22-t27-release-1.3-run.rst: record of the release run of release 1.3
.. ---------------------------------------------------------------------------

====================================================
Release 1.3: the release run (runs c22, t27 and f27)
====================================================

Release 1.3, the 1.2 GHz grade at 833 ps, was released by the run recorded
here: both levels give SIGNOFF PASS at the release bars, every one of the
project's own checks passes, and the layouts are those of runs c19 and t24
bit for bit. Slack is in ps, setup at SS and hold at FF unless stated.

1 Run
=====

The run is given in the following table.

============================ ==================================================
Item                         Value
============================ ==================================================
command                      ``make signoff THREADS=4 SIGNOFF_ARGS=--release``
commit                       08a0f15 (08a0f1502efa5193ee25d2b64e3592a1ce09b2cd)
tree                         a clean clone of that commit, with ``build/``
                             linked to an empty folder outside the clone
machine                      15 cores; layout at 4 threads, sign-off with 8
                             jobs at the partition and 14 at the top
start and end                2026-12-22 02:49:25 and 03:38:53 UTC
wall time                    49 min 28 s: both layouts from the sources and
                             release 1.2's rebuild beside them 3 min, the
                             partition's sign-off 9 min, the top's 23 min, the
                             own checks 6 min, the hand-off folder 4 min and
                             the hand-off timing 5 min
exit status                  0; ``build/signoff-failed`` was not written
============================ ==================================================

Commit 08a0f15 differs from commit 8dce8b0, on which runs c21 and t26
ran, in documents, tool notes and the Makefile's CI and function targets
alone; no layout input, constraint, RTL, testbench or limit changed.

2 Verdicts
==========

The verdict of each level and of the project's checks is given in the
following table.

===== ========= ================================================================
Run   Level     Result
===== ========= ================================================================
c22   xeng_corr SIGNOFF PASS at the release bars: 32 checks passed, antenna and
                levels not applicable (the kit has no antenna rules, and the
                partition holds no hardened block)
t27   xeng_top  SIGNOFF PASS at the release bars: 33 checks passed, antenna not
                applicable; the level check reads run c22's report
f27   flat      every own check passed: scan chains and shift at both levels,
                the reset check, the cell share, flat timing in both modes at
                SS, TT and FF, the ``VDDA`` drop, the hand-off's plain SDC
                (12 files) and the hand-off timing with 24 of 24 figures
===== ========= ================================================================

The last lines of the two sign-off reports read as follows.

.. code-block:: text

   SIGNOFF PASS xeng_corr: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS xeng_top: 33 passed; not applicable: antenna

Both lock checks pass (3 of 3 items), so the locked testbench equals
``tb/``. The frozen check passes at both levels against release 1.2's
routed DEFs, which ``make release-1.2`` built again from commit a432df4 in
the same run; all seven of its checksums matched
(``release/release-1.2.sha256``). The record check passes at both levels
against ``runs/signoff.csv`` (15 and 16 items), which the run did not
change.

3 Layouts
=========

The DEFs' SHA-256 sums equal those recorded in runs c21 and t26, as given
in the following table.

======================================= ================================================================
DEF                                     SHA-256, run c22 or t27 and runs c21, t26
======================================= ================================================================
``xeng_corr/base/6_final.def``          ``12cb95fafa5c8d047aed78c0c8e6808948662b769dd2433d4f9b587635ebea8e``
``xeng_top/eco/6_final.def``            ``2be11b44f70f4872c8ef06efc5588fcd74fad18f3a0d7d80d4814d9eddba14c5``
======================================= ================================================================

The top's synthesized netlist, both final databases and both final
netlists equal the working build's too. Their sums are
``release/release-1.3.sha256``, which ``make release-1.3`` checks.

4 Figures
=========

Every figure of the release run equals that of the run that first made it.
The main ones are given in the following table.

======================================= =============== ==================== ============
Figure                                  Release run     Earlier              Earlier run
======================================= =============== ==================== ============
partition setup, SS                     +20.6 (c22)     +20.6                c19, c21
partition hold, FF                      +18.0 (c22)     +18.0                c19, c21
top setup, SS                           +99.8 (t27)     +99.8                t24, t26
top hold, FF                            +16.8 (t27)     +16.8                t24, t26
top shift setup, SS                     +3,291.5 (t27)  +3,291.5             t24, t26
flat setup, SS                          +20.6 (f27)     +20.6                f24
flat hold, FF                           +16.8 (f27)     +16.8                f24
``tu_sync`` setup, SS, launch 595 ps    +28.7 (f27)     +28.7                f24
``tu_sync`` hold, FF, launch 282 ps     +18.0 (f27)     +18.0                f24
insertion, SS / TT / FF                 544.7 / 409.8   544.7 / 409.8        f24
                                        / 339.6 (f27)   / 339.6
skew, SS / TT / FF                      48.3 / 50.9 /   48.3 / 50.9 / 62.3   f24
                                        62.3 (f27)
PHY lead, SS                            256.6 to 291.9  256.6 to 291.9       f24
PHY lead, FF                            191.3 to 211.2  191.3 to 211.2       f24
power, partition / top, mW              62.0 / 329.2    62.0 / 329.2         c19, t24
IR drop, partition                      0.81%           0.81%                c19
IR drop, top (worst rail)               1.40%           1.40%                t24
``VDDA`` drop at 60 mA                  1.29%           1.29%                f24
throughput, Msamples/s                  119.93          119.93               c21, t26
coverage, top lines / branches          100% / 100%     100% / 100%          t26
mutants caught, top, all / control      29 / 19         29 / 19              t26
mutants caught, partition               29 / 18         29 / 18              c21
cell area, partition / top, um2         1,878.37 /      1,878.37 / 3,604.76  c19, t24
                                        3,604.76
hand-off timing, worst gap              0.04 ps flat    0.04 ps flat         f24
======================================= =============== ==================== ============

The flat timing logs, the scan, reset, cell-share and ``VDDA`` logs equal
those of the working build (runs f26 and f24) once the clone's folder name
is taken out. In the hand-off folder, the two GDS and the two SPEF differ
from the working build's in their dates alone, and two of the top's plain
SDC at FF hold the same two derate lines for the PHY in another order.

5 After the run
===============

Sign-off's equivalence check of the partition's final netlist passes with
a note that 192 of its 8,948 compare points, bits of ``u_mac.product``,
rest on 20,000 random cycles and not on a proof. The project's own
equivalence job, which CI runs on the placed netlist, proves the final
netlist of the same bytes equal to the RTL in functional mode, and a copy
with one AND2 turned into an OR2 ahead of a macro's input register is told
apart by a definite answer (``make check-equiv``, ``make check-equiv-bad``,
run f28 on the working build, whose databases equal the release run's).
That check joined ``make checks`` after the release commit, so the release
run did not run it.

``make release-1.3`` built both layouts again from commit 08a0f15 in a
folder of its own in 3 minutes at 4 threads, and they matched all seven
checksums of the release run; with one sum changed, the same comparison
reports the mismatch and fails.

6 Not checked
=============

- The top's final netlist has no note of random cycles in sign-off's
  equivalence check, so the project's own proof is run on the partition
  alone.
- The hand-off folder was compared with the working build's by file
  checksum; the GDS and SPEF were not compared apart from their dates.
