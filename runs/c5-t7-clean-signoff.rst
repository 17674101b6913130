.. ---------------------------------------------------------------------------
.. c5-t7-clean-signoff.rst: sign-off of both levels from a clean checkout
.. ---------------------------------------------------------------------------

==============================================================
c5 to c6, t7 to t8, f6 to f7: sign-off from a clean checkout
==============================================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit 222f908, with ``build/`` linked to an empty folder. It synthesized
and laid out both levels, ran the partition's whole sign-off run beside the
top's layout, then the top's whole run and the project's own checks. It
took 45 minutes and ended with exit status 0.

* c5, ``xeng_corr``: SIGNOFF PASS, 26 checks passed.
* t7, ``xeng_top``: SIGNOFF PASS, 28 checks passed, ``levels`` and ``drc``
  included.
* f6, ``make checks``: scan chains and shift at both levels, the reset check,
  the SLVT share and flat timing in both modes all pass.

The clone has no copy of the locked limits beside it, so the ``lock`` check
was N/A in that run. Run in the working checkout at the same commit, it
passes at both levels. The partition's databases up to detailed routing were
bit-identical to those of run c4, and its timing figures are unchanged.

Changes since runs c4 and t6
============================

The specification takes 9 mW for each bank macro and 5 mW for each
accumulator macro. Sign-off took the macros' power from their Liberty views,
which give 3.0 and 4.72 mW on the workload, so run t6 judged the drop at
212.2 mW for the top where the specified macro power gives about 270 mW.
Both sign-off configurations now add the difference to each instance
(``[power] macro_mw``).

Two runs of ``power`` and ``ir`` alone showed the effect. On the layout of
run t6, with the bank power added and the partitions still at 45.78 mW, the
top's drop stayed at 1.85% on ``VDD`` and 1.96% on ``VSS``, both at a
partition. The current files showed why: at the worst node, in the middle of
``u_corr2``, about 10 of the 13.7 mV fell along the partition's 0.288 um M6
pin between two ``VSS`` straps on M7, 10.8 um apart. With the partitions at
48.18 mW the drop would have passed 2%. The top's M7 straps now stand every
5.4 um a net (commit f073ede), and the same check on that layout read 1.08%
and 1.13%.

The following table compares the two top runs.

=========================== ============= =============
Figure                      t6 (93ca6b3)  t7 (222f908)
=========================== ============= =============
Power, top                  212.2 mW      269.8 mW
Power, one partition        45.78 mW      48.18 mW
IR drop, ``VDD``            1.85%         1.14%
IR drop, ``VSS``            1.96%         1.19%
IR drop, ``VDDA``           0.004%        0.004%
Setup slack, SS             +115.4 ps     +95.5 ps
Hold slack, FF              +2.3 ps       +4.5 ps
Flat setup, SS              +29.6 ps      +29.6 ps
Flat hold, FF               +7.7 ps       +4.0 ps
Flat insertion, SS          545.8 ps      549.9 ps
Flat skew, SS               72.7 ps       69.8 ps
PHY lead, SS                280.9-308.3   293.6-304.3
PHY lead, FF                168.9-186.6   181.2-189.4
=========================== ============= =============

Global routing of the top ended with six gcell edges (M2 and M6) over their
adjusted capacity by six tracks in all, each with free tracks left, at 7.2%
use overall, and detailed routing left no violation.

The worst top setup path now runs from a rotation register of set 1 to the
wire stage (``u_set1.rotate_data[72]`` to ``u_reader.smp_data[72]``). The
worst hold at FF, in the top and flat, is a scan path inside the merge FIFO
(``u_merge.tx_data[59]`` to ``u_merge.entry[1118]/SI``), at +4.5 ps in
sign-off and +4.0 ps flat.

Report excerpts
===============

The partition's run (c5):

::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: bench_throughput_msps=106.17 synth_cells=9684 power_mw=48.18
             setup_slack_ns=0.036516 hold_slack_ns=0.008261
    SIGNOFF PASS xeng_corr: 26 passed; not applicable: lock, frozen, antenna,
             rebuilt, levels, goals, faults, record

The top's run (t7):

::

    drop/VDD  1.1363 % (at most 2), 7.95 mV at u_corr1 (162.909, 67.857)
    drop/VSS  1.188 % (at most 2), 8.32 mV at u_corr2 (230.253, 67.473)
    drop/VDDA 0.0038571 % (at most 2), 0.027 mV at u_phy (196.544, 215.28)
    PASS  drc          3 of 3 items passed, 1751 s
    PASS  levels       1 of 1 items passed
    figures: bench_throughput_msps=106.17 synth_cells=8841 power_mw=269.83
             setup_slack_ns=0.095546 hold_slack_ns=0.004519
    SIGNOFF PASS xeng_top: 28 passed; not applicable: lock, frozen, antenna,
             rebuilt, faults, record

The flat check (f6), ``tu_sync`` from the chip's launch:

::

    tu_sync setup    54.4 ps  launch at 595 ps      (SS)
    tu_sync hold    260.2 ps  launch at 595 ps      (SS)
    tu_sync setup   313.0 ps  launch at 282 ps      (FF)
    tu_sync hold     50.1 ps  launch at 282 ps      (FF)

The flat check's figures by mode and corner (f6) are given in the following
table, in ps.

===== ====== ========= ====== ========== ======= ===============
Mode  Corner Setup     Hold   Insertion  Skew    PHY lead
===== ====== ========= ====== ========== ======= ===============
func  SS     +29.6     +13.7  549.9      69.8    293.6 to 304.3
func  TT     +233.6    +10.8  397.8      49.7    221.4 to 230.9
func  FF     +268.7    +4.0   313.3      45.5    181.2 to 189.4
shift SS     +4,256.1  +13.7  n/a        n/a     n/a
shift FF     +4,900.2  +4.0   n/a        n/a     n/a
===== ====== ========= ====== ========== ======= ===============

The own checks also gave: scan chains of 645 and 646 flops in the partition,
1,059, 1,058, 1,058 and 44 in the top's own chains 16 to 19, every chain
shifted end to end with no wrong bit; no unknown control output after reset;
SLVT at 2.71% of the partition's cells, 8.90% of the top's own and 4.87% of
the flat design's.

Repeat on commit aa0d2c8 (runs c6, t8, f7)
==========================================

Commit aa0d2c8 added the top's timing views and ``make handoff``, and moved
the top's input driver behind a switch that only the views' constraints set.
The top's synthesized netlist and final database came out bit-identical to
those of run t7. ``make signoff THREADS=4`` on a fresh clone of that commit,
placed beside the project's other folders so that the ``lock`` check had its
files, took 45 minutes and ended with exit status 0:

::

    PASS  lock         2 of 2 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS xeng_corr: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, goals, faults
    PASS  lock         2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS xeng_top: 30 passed; not applicable: frozen, antenna,
             rebuilt, faults

Every figure equals that of runs c5, t7 and f6, and ``record`` compared them
with ``runs/signoff.csv``. The own checks passed, and ``make handoff`` wrote
the 24 views of both levels with their manifest.

What stays unchecked
====================

Both macro types and the PHY have typical or single-corner views, so the
slacks through them, and the macro power, are estimates. The FF launch of
``tu_sync`` at 282 ps was derived from run f3's tree, whose fastest branch at
FF (267.8 ps over 549.9 ps at SS in this run) would give 290 ps, so the
check stays on the early side.
