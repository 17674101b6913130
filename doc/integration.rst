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

The partition is routed, its views are written and its whole sign-off run
passes (run c4). The top is routed with full scan, its GDS is merged with the
four partitions, and every sign-off check passes on it (run t6). That run's
verdict failed only on two pending rows, for DRC and the recorded figures,
under which nothing failed any more. Both rows were then removed, and no
whole run has been made since. A rebuild of both levels from a clean
checkout followed by sign-off has not been run, so the design is not signed
off. Every figure below names the run that made it.

2 Hand-off views
================

The hand-off holds the views listed in the following table, with the state of
each. The views of both levels come from the layouts of commit 93ca6b3, on
the RTL frozen at commit 4663cf2.

==================== ================================== ============== ====================
View                 Contents                           Corners, modes State
==================== ================================== ============== ====================
top GDS              ``xeng_top`` with the four                        built, DRC and LVS
                     partition instances and the                       pass (run t6)
                     banks, without the PHY layout
partition GDS        ``xeng_corr``, routed                             built, DRC and LVS
                                                                       pass (run c4)
partition abstract   ``xeng_corr`` LEF and Liberty,     SS, TT, FF     built (run c4)
                     one set for all four placements,
                     each corner written in a session
                     of its own
PHY views            ``serdes_x4`` LEF, Liberty and     SS, TT, FF     written
                     behavioural model, written from
                     the PHY's data sheet
netlists             final netlists of ``xeng_top``                    built (runs c4 and
                     and ``xeng_corr``                                 t6)
SPEF                 one per level, extracted from the                 built (runs c4 and
                     final layout                                      t6)
SDC                  one per level and mode             ``func``,      both levels
                                                        ``shift``
==================== ================================== ============== ====================

Flat timing reads both netlists, links the top, and reads the top's SPEF and
each partition's SPEF under its instance path. The partition Liberty models
only the paths at its ports, and flat timing is the reference for the paths
between the levels. The project's flat timing check on these views meets
setup and hold at SS and FF in both modes. Its worst slacks over the whole
flat design are +29.6 ps for setup at SS and +7.7 ps for hold at FF in
``func`` (run f3), and +4,271.9 ps and +7.7 ps in ``shift`` (run f5). The
figures by mode and corner are given in *Kasai-XENG specification*, Section
7.3. Paths through the accumulator macros and the corner-turn banks rest on
typical-only timing views, so their slacks are estimates.

3 Clock
=======

The chip balances every block to 595 ps of insertion delay at SS. Inside the
top every register and macro clock pin is reached within 595 ps of the ``clk``
port, counted flat through the partitions, with at most 100 ps of skew. The
partition's own tree takes 130 to 178 ps at SS and 80 to 108 ps at FF from its
clock pin (run c2). The flat insertion is 545.8 ps at SS, 394.3 ps at TT and
310.3 ps at FF, with at most 72.7 ps of skew (run f3). The chip can add the
49.2 ps left at SS ahead of the ``clk`` port.

The PHY's clock pin is tapped early inside the top, about 300 ps ahead of the
registers facing it at SS, because the PHY adds a fixed 240 ps internally
(*Kasai-XENG specification*, Section 6.2). The measured lead is 280.9 to
308.3 ps at SS, 209.4 to 230.6 ps at TT and 168.9 to 186.6 ps at FF, inside
the window of 140 to 340 ps (run f3). This balance is internal to the top and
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

At the workload's power of 212.2 mW for the whole top (run t6), the static
drop is 1.85% on ``VDD``, 1.96% on ``VSS`` and 0.004% on ``VDDA`` in the top
(run t5), and 0.61% on ``VDD`` and 0.43% on ``VSS`` in the partition (run c4).
The macros' power in these runs is taken from their Liberty views, which give
the macros less than the figures of *Kasai-XENG specification*, Section 9.2,
so the power and the drop are estimates.

5 Port timing
=============

The APB ports take 4.5 ns of input and output delay against ``pclk``.
``tu_sync`` must be launched by a ``clk`` register on the chip's balanced tree,
at 595 ps at SS, and must reach the port between 0 and 470 ps after that
launch edge. The top's constraints count the budget from the top's own mean
clock arrival, and the project's flat timing check times it from the chip's
595 ps at SS and from 282 ps at FF (*Kasai-XENG specification*, Section 7.2).
It gives setup and hold slacks of +70.2 ps and +250.5 ps at SS and +316.7 ps
and +49.3 ps at FF (run f4). The FF launch assumes that the chip's tree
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
flops (run c2), and the top's chains 16 to 18 hold 1,059, 1,058 and 1,058
flops and chain 19 holds 44 (run t6). The project's scan-shift check shifts a
pattern through all 20 chains of the routed top (run f3). In the shift mode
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
