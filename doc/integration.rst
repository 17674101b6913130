.. ---------------------------------------------------------------------------
.. integration.rst: notes for chip integration
.. ---------------------------------------------------------------------------

================================
Kasai-XENG integration notes
================================

1 Design
========

``xeng_top`` is a hard block of 393.12 x 261.36 um. It contains four placed
instances of the hardened partition ``xeng_corr`` (``u_corr0`` to
``u_corr3``), eight corner-turn banks and the SerDes PHY ``serdes_x4``
(``u_phy``) as a black box centred on its north edge. All signal ports are on
the west edge, on M4, and their function is specified in *Kasai-XENG
interface*, Section 3. Budgets, floorplan and power plan are in *Kasai-XENG
specification*.

The design is signed off. One ``make signoff`` on a clean checkout of commit
222f908 synthesized and laid out both levels and ended in SIGNOFF PASS for
the partition (run c5) and for the top, with its GDS merged with the four
partitions and DRC included (run t7). The project's own checks passed on the
same layouts (run f6). That checkout held no copy of the locked limits, so
the lock check did not apply there. A second clean run on commit aa0d2c8,
which added the top's timing views, rebuilt bit-identical layouts and passed
every check again, lock and recorded figures included (runs c6, t8, f7).
Every figure below names the run that made it.

2 Hand-off views
================

The hand-off holds the views listed in the following table, with the state of
each. The views of both levels come from the layouts of commit 222f908,
rebuilt bit-identical at commit aa0d2c8 (runs c6 and t8), on the RTL frozen at
commit 4663cf2.

==================== ================================== ============== ====================
View                 Contents                           Corners, modes State
==================== ================================== ============== ====================
top GDS              ``xeng_top`` with the four                        built, DRC and LVS
                     partition instances and the                       pass (run t7)
                     banks, without the PHY layout
top abstract         ``xeng_top`` LEF and Liberty,      SS, TT, FF     built (run t8,
                     each corner written in a session                  ``make handoff``)
                     of its own
partition GDS        ``xeng_corr``, routed                             built, DRC and LVS
                                                                       pass (run c5)
partition abstract   ``xeng_corr`` LEF and Liberty,     SS, TT, FF     built (run c5)
                     one set for all four placements,
                     each corner written in a session
                     of its own
PHY views            ``serdes_x4`` LEF, Liberty and     SS, TT, FF     written
                     behavioural model, written from
                     the PHY's data sheet
netlists             final netlists of ``xeng_top``                    built (runs c5 and
                     and ``xeng_corr``                                 t7)
SPEF                 one per level, extracted from the                 built (runs c5 and
                     final layout                                      t7)
SDC                  one per level and mode             ``func``,      both levels
                                                        ``shift``
==================== ================================== ============== ====================

``make handoff`` gathers these views of both levels in one folder with a
manifest of their checksums, and ``make signoff`` ends with it. The timing
views are written from the functional constraints without the input driver,
because the timing model would count its delay into every input arc. The
timing model leaves out path exceptions with ``-through`` or ``-to``, so the
top's model times the constrained crossings and the scan inputs more tightly
than the block does.

Flat timing reads both netlists, links the top, and reads the top's SPEF and
each partition's SPEF under its instance path. The partition Liberty models
only the paths at its ports, and flat timing is the reference for the paths
between the levels. The project's flat timing check on these views meets
setup and hold at SS and FF in both modes. Its worst slacks over the whole
flat design are +29.6 ps for setup at SS and +4.0 ps for hold at FF in
``func``, and +4,256.1 ps and +4.0 ps in ``shift`` (run f6). The
figures by mode and corner are given in *Kasai-XENG specification*, Section
7.3. Paths through the accumulator macros and the corner-turn banks rest on
typical-only timing views, so their slacks are estimates.

3 Clock
=======

The chip balances every block to 595 ps of insertion delay at SS. Inside the
top every register and macro clock pin is reached within 595 ps of the ``clk``
port, counted flat through the partitions, with at most 100 ps of skew. The
partition's own tree takes 130 to 178 ps at SS and 80 to 108 ps at FF from its
clock pin (run c2). The flat insertion is 549.9 ps at SS, 397.8 ps at TT and
313.3 ps at FF, with at most 69.8 ps of skew (run f6). The chip can add the
45.1 ps left at SS ahead of the ``clk`` port.

The PHY's clock pin is tapped early inside the top, about 300 ps ahead of the
registers facing it at SS, because the PHY adds a fixed 240 ps internally
(*Kasai-XENG specification*, Section 6.2). The measured lead is 293.6 to
304.3 ps at SS, 221.4 to 230.9 ps at TT and 181.2 to 189.4 ps at FF, inside
the window of 140 to 340 ps (run f6). This balance is internal to the top and
needs nothing from the chip. ``pclk`` is a separate 100 MHz clock,
asynchronous to ``clk``. In ``shift`` both clocks run at 10 ns.

4 Supplies and bumps
====================

The supplies are listed in the following table.

========= ======= ================================== =====================
Net       Voltage Bumps                              Static drop on die
========= ======= ================================== =====================
VDD, VSS  0.7 V   154 of each on M9, on every strap  2% in the top, 1% in
                  of the rail (19.2 um apart) and    each partition
                  every 28.8 um along it, 20 um pads
VDDA      0.7 V   four of its own, over the PHY      2% at 60 mA
========= ======= ================================== =====================

The ``VSS`` rows are offset from the ``VDD`` rows by 14.4 um. ``VDDA`` is the
PHY's analog supply and is never joined to ``VDD``. The drop budgets end at
the bumps, and the package and board are outside them. The bump grid is
derived in *Kasai-XENG specification*, Section 9.3.

Sign-off takes each macro at its specified power, 9 mW for a bank and 5 mW
for an accumulator macro, where their Liberty views give 3.0 and 4.72 mW
(*Kasai-XENG specification*, Section 9.2). At the workload's power of
269.8 mW for the whole top, the static drop in the top is 1.14% on ``VDD``,
1.19% on ``VSS`` and 0.004% on ``VDDA`` (run t7). In the partition, at
48.18 mW, it is 0.65% on ``VDD`` and 0.46% on ``VSS`` (run c5). The macro
power is the specified figure, not a measurement, so the power and the drop
are estimates.

5 Port timing
=============

The APB ports take 4.5 ns of input and output delay against ``pclk``.
``tu_sync`` must be launched by a ``clk`` register on the chip's balanced tree,
at 595 ps at SS, and must reach the port between 0 and 470 ps after that
launch edge. The top's constraints count the budget from the top's own mean
clock arrival, and the project's flat timing check times it from the chip's
595 ps at SS and from 282 ps at FF (*Kasai-XENG specification*, Section 7.2).
It gives setup and hold slacks of +54.4 ps and +260.2 ps at SS and +313.0 ps
and +50.1 ps at FF (run f6). The FF launch assumes that the chip's tree
scales between corners like the top's, and a chip tree that is relatively
faster at FF is not covered. A launch from an unbalanced point of the tree
breaks this budget.

``rst_n`` and ``presetn`` are asynchronous. Each is timed only to its reset
synchronizers, within one period of the clock that it resets. The scan ports
are timed in ``shift`` at 4.5 ns against the chain's clock, and in ``func``
for hold only.

6 Scan
======

The top has 20 scan inputs and 20 scan outputs. Chains 0 to 15 pass through
the partitions, chains 16 to 18 hold the top's ``clk`` flops and chain 19 its
``pclk`` flops. Each chain has one clock and at most 1,500 flops, and its
order comes with the netlist. Each partition's four chains hold 645 or 646
flops, and the top's chains 16 to 18 hold 1,059, 1,058 and 1,058 flops and
chain 19 holds 44. The project's scan checks trace these lengths and shift a
pattern through all 20 chains of the routed top (run f6). In the shift mode
``scan_en`` and ``scan_mode`` are held at 1, and both clocks run at 10 ns.
``scan_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``presetn``
act directly and must be held high while shifting. The hand-off holds no test
patterns.

7 What the chip provides
========================

The chip must provide the following:

* ``clk`` through its balanced tree, with any difference to 595 ps added ahead
  of the port, and ``pclk`` at 100 MHz.
* ``tu_sync`` from a register on the balanced ``clk`` tree, within 470 ps.
* An APB requester that meets the 4.5 ns budgets.
* ``rst_n`` and ``presetn``, which may be asserted at any time and are
  synchronized inside the top.
* Core ``VDD`` and ``VSS`` bumps on the grid of Section 4, and a separate
  0.7 V ``VDDA`` supply of at least 60 mA on its four bumps.
* The PHY's layout, its serial lanes and their package connections, which are
  not part of these views.
* Scan access to the 20 chains at 10 ns.
