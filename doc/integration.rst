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

The partition has been routed and its views written (run c2). The top has
been placed (run t2), and its clock tree, routing and final views have not
yet been built. Figures for the top below are therefore the specification's
targets unless a run is named.

2 Hand-off views
================

The hand-off holds the views listed in the following table, with the state of
each.

==================== ================================== ============== ====================
View                 Contents                           Corners, modes State
==================== ================================== ============== ====================
top GDS              ``xeng_top`` with the four                        not yet built
                     partition instances and the
                     banks, without the PHY layout
partition GDS        ``xeng_corr``, routed                             built (run c2)
partition abstract   ``xeng_corr`` LEF and Liberty,     SS, TT, FF     built (run c2)
                     one set for all four placements
PHY views            ``serdes_x4`` LEF, Liberty and     SS, TT, FF     written
                     behavioural model, written from
                     the PHY's data sheet
netlists             final netlists of ``xeng_top``                    partition routed
                     and ``xeng_corr``                                 (run c2), top placed
                                                                       (run t2)
SPEF                 one per level, extracted from the  slow, fast     partition (run c2)
                     final layout
SDC                  one per level and mode             ``func``,      both levels
                                                        ``shift``
==================== ================================== ============== ====================

Flat timing reads both netlists, links the top, and reads the top's SPEF and
each partition's SPEF under its instance path. The partition Liberty models only
the paths at its ports, and flat timing is the reference for the paths
between the levels. Flat timing has not yet been run.

3 Clock
=======

The chip balances every block to 595 ps of insertion delay at SS. Inside the
top every register and macro clock pin is reached within 595 ps of the ``clk``
port, counted flat through the partitions, with at most 100 ps of skew. The
partition's own tree takes 130 to 178 ps at SS and 80 to 108 ps at FF from its
clock pin (run c2). The flat insertion comes with the top's timing views, and
where it is below 595 ps the chip can add the difference ahead of the ``clk``
port.

The PHY's clock pin is tapped early inside the top, about 300 ps ahead of the
registers facing it at SS, because the PHY adds a fixed 240 ps internally
(*Kasai-XENG specification*, Section 6.2). This balance is internal to the
top and needs nothing from the chip. ``pclk`` is a separate 100 MHz clock,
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
derived in *Kasai-XENG specification*, Section 9.3. The measured drop is in
the run records.

5 Port timing
=============

The APB ports take 4.5 ns of input and output delay against ``pclk``.
``tu_sync`` must be launched by a ``clk`` register on the chip's balanced tree,
at 595 ps at SS, and must reach the port between 0 and 470 ps after that
launch edge. The top's constraints count the budget from the top's own mean
clock arrival, and the project's flat timing check times it from the chip's
595 ps (*Kasai-XENG specification*, Section 7.2). A launch from an unbalanced
point of the tree breaks this budget.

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
flops (run c2). In the shift mode ``scan_en`` and ``scan_mode`` are held at 1,
and both clocks run at 10 ns. ``scan_mode`` bypasses the reset synchronizers,
so ``rst_n`` and ``presetn`` act directly and must be held high while
shifting. The hand-off holds no test patterns.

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
