.. ---------------------------------------------------------------------------
.. integration.rst: notes for chip integration
.. ---------------------------------------------------------------------------

================================
Kasai-XENG integration notes
================================

1 Design
========

``xeng_top`` is a hard block of 393.12 x 261.36 um in ASAP7, clocked at
941 ps. It contains four placed instances of the hardened partition
``xeng_corr`` (``u_corr0`` to ``u_corr3``) in a row along the south edge,
eight corner-turn banks along the north edge and the SerDes PHY
``serdes_x4`` (``u_phy``), a black box centred on the north edge. Every signal
port is on the west edge, and its function is specified in *Kasai-XENG
interface*, Section 3. Budgets, floorplan and power plan are derived in
*Kasai-XENG specification*.

These notes give the figures of commit aa0d2c8. One ``make signoff`` on a
clean checkout of that commit synthesized and laid out both levels and ended
in SIGNOFF PASS for the partition (run c6) and for the top, with DRC, LVS and
the lock check included (run t8). The project's own checks passed on the same
layouts (run f7). These layouts are bit-identical to those of runs c5 and t7
on commit 222f908. Every figure below names the run that made it.

2 Hand-off views
================

The hand-off holds the views listed in the following table, with the state of
each. ``make handoff`` gathers the views of both levels in one folder with a
manifest of their checksums, 24 files in all (run t8).

==================== ================================== ============== ====================
View                 Contents                           Corners, modes State
==================== ================================== ============== ====================
top GDS              ``xeng_top`` with the four                        built, DRC and LVS
                     partition instances and the                       pass (run t8)
                     banks, without the PHY layout
top abstract         ``xeng_top`` LEF and Liberty,      SS, TT, FF     built (run t8)
                     each corner written in a session
                     of its own
partition GDS        ``xeng_corr``, routed                             built, DRC and LVS
                                                                       pass (run c6)
partition abstract   ``xeng_corr`` LEF and Liberty,     SS, TT, FF     built (run c6)
                     one set for all four placements,
                     each corner written in a session
                     of its own
PHY views            ``serdes_x4`` LEF, Liberty and     SS, TT, FF     written, kept in
                     behavioural model, written from                   ``views/``
                     the PHY's data sheet
netlists             final netlists of ``xeng_top``                    built (runs c6 and
                     and ``xeng_corr``                                 t8)
SPEF                 one per level, extracted from the                 built (runs c6 and
                     final layout                                      t8)
SDC                  the constraints of each level      ``func``,      source files, not
                                                        ``shift``      standalone
==================== ================================== ============== ====================

The SDC in the hand-off are the project's own constraint files. They read one
another and a helper script of the sign-off tool for the mean clock arrival,
so they do not stand alone. The hand-off SDC is to be written by the timer per
level, mode and corner, standing alone.

The timing views are written from the functional constraints without the
input driver, because the timing model would count its delay into every input
arc. The timing model leaves out path exceptions with ``-through`` or ``-to``,
so the top's model times the constrained crossings and the scan inputs more
tightly than the block does.

Flat timing reads both netlists, links the top, and reads the top's SPEF and
each partition's SPEF under its instance path. The partition Liberty models
only the paths at its ports, and flat timing is the reference for the paths
between the levels. The worst slacks over the whole flat design are given in
the following table.

====== ====== ============ ========= ======
Mode   Corner Setup        Hold      Run
====== ====== ============ ========= ======
func   SS     +29.6 ps     +13.7 ps  f7
func   TT     +233.6 ps    +10.8 ps  f7
func   FF     +268.7 ps    +4.0 ps   f7
shift  SS     +4,256.1 ps  +13.7 ps  f7
shift  FF     +4,900.2 ps  +4.0 ps   f7
====== ====== ============ ========= ======

Paths through the accumulator macros and the corner-turn banks rest on
typical-only timing views with a 10% derate, so their slacks are estimates.
These runs took the accumulator macro from the project's own estimated view,
with 200 ps from clock to output. That view is being replaced by the kit's own
Liberty view, which gives 218 ps at the typical corner only and keeps the 10%
derate. The slacks on the kit's view have not been measured yet.

3 Pins
======

3.1 Top
-------

The top's pins are given by edge and layer in the following table, from the
final DEF and the abstract LEF.

============ ===== ===== ============================================= ======
Edge         Layer Pins  Contents                                      Run
============ ===== ===== ============================================= ======
west         M4    128   every signal port (Section 3.2)               t8
north        none  0     ``u_phy`` stands 1.08 um inside the edge      t8
south        none  0                                                   t8
east         none  0                                                   t8
over the die M9    312   154 ``VDD``, 154 ``VSS`` and 4 ``VDDA`` bump  t8
                         pins (Section 5.1)
============ ===== ===== ============================================= ======

The PHY's serial lanes leave through the PHY's own layout, which the chip
provides, and have no pin in the top's views.

3.2 West edge
-------------

The signal pins stand in three groups along the west edge, each beside the
logic that it serves. The groups are given in the following table, with pin
centres counted from the die's lower left corner. Within a group the ports
follow the order listed from south to north, bit 0 first. Each pin is an M4
shape on a track, 0.096 um deep and 0.024 um wide.

====== ======================================= ==== ================= ============ ======
Group  Ports, south to north                   Pins y (um)            Pitch (um)   Run
====== ======================================= ==== ================= ============ ======
scan   ``scan_in[0]`` to ``scan_in[19]``, then 40   10.620 to 128.748 3.02 to 3.07 t8
       ``scan_out[0]`` to ``scan_out[19]``
core   ``rst_n``, ``tu_sync``, ``clk``,        5    145.260 to        6.00 to 6.05 t8
       ``scan_en``, ``scan_mode``                   169.308
APB    ``pclk``, ``presetn``, then the         83   178.764 to        0.96 to 1.01 t8
       ``apb_*`` ports in name order                257.820
====== ======================================= ==== ================= ============ ======

The scan group lies beside the partition row. The core group lies in the
crossing between the partitions and the banks, with ``clk`` at y 157.260 um,
where the clock trunk starts east. The APB group lies beside the register
block west of the banks.

3.3 Partition
-------------

The partition is placed only inside the top, four times in R0. Its pins are
given in the following table.

============ ===== ===== ============================================= ======
Edge         Layer Pins  Contents                                      Run
============ ===== ===== ============================================= ======
north        M5    112   every signal port, x 1.164 to 55.308 um       c6
over the die M6    50    25 ``VDD`` and 25 ``VSS`` straps, east to     c6
                         west across the partition, joined by the
                         top's M7 straps
============ ===== ===== ============================================= ======

4 Blockages and routing layers
==============================

The PHY keep-out and the blockages of the top are given in the following
table. The floorplan check of the routed top measured each of them.

======================== ============================ ========= ============================ ======
Item                     Extent (um)                  Layers    Measured                     Run
======================== ============================ ========= ============================ ======
PHY keep-out             10 west, east and south of   placement no instance inside, nearest  t8
                         ``u_phy``, x 166.544 to                at 10.00 um
                         226.544, y 160.280 to the
                         north edge
PHY signal obstruction   ``u_phy`` above its pin      M1 to M7  no net over the PHY, no      t8
                         strip, x 176.544 to 216.544,           layer left open
                         y 170.572 to 260.280
signal routing           whole die                    M2 to M7  no net above M7              t8
supply mesh              whole die                    M1 to M9  M8 and M9 carry supplies     t8
                                                                only
======================== ============================ ========= ============================ ======

No top-level signal crosses the PHY, so every east-west signal passes through
the crossing between the PHY and the partitions, 32.04 um tall (run t8). Over
the partitions the top routes on M7 alone, because the partition's abstract
obstructs M1 to M6. M1 holds cell pins and the supply rails only. The signal
wiring of each layer is given in the following table.

====== ================== ===================
Layer  Top (run t8)       Partition (run c6)
====== ================== ===================
M2     56,292 um          10,747 um
M3     73,339 um          24,192 um
M4     107,483 um         12,756 um
M5     65,701 um          22,260 um
M6     97,872 um          2,399 um
M7     10,273 um          none
total  410,959 um         72,354 um
====== ================== ===================

The top's abstract LEF obstructs the whole die, 393.12 x 261.36 um, on M1 to
M9 and on the threshold-voltage layers (run t8). The chip therefore routes
nothing over the block and connects to it only at its pins. The supply pins
lie inside the M9 obstruction, so each is reached from the bump layer above
M9.

5 Supplies and power
====================

5.1 Supply pins and bumps
-------------------------

The top has three supplies, given in the following table. Every supply pin is
an M9 pad shape 20 um long on a strap of the top's mesh, and the chip places
one bump on each. Coordinates are pad centres from the die's lower left
corner.

====== ======= ===== ========== ========================================== ======
Net    Voltage Pins  Pad (um)   Place (um)                                 Run
====== ======= ===== ========== ========================================== ======
VDD    0.7 V   154   1.6 x 20   20 M9 straps at x 7.744 + 19.2 k, rows     t8
                                every 28.8 from y 15.48
VSS    0.7 V   154   1.6 x 20   20 M9 straps at x 20.544 + 19.2 k, rows    t8
                                every 28.8 from y 29.88
VDDA   0.7 V   4     3.2 x 20   the PHY's two ``VDDA`` columns, x 186.944  t8
                                and 206.144, at y 192.78 and 237.78
====== ======= ===== ========== ========================================== ======

The four straps that run into the PHY's own ``VDD`` and ``VSS`` columns, at
x 180.544 and 199.744 um for ``VDD`` and 193.344 and 212.544 um for ``VSS``,
end at the PHY's south edge and hold five bumps each, so no core bump stands
over the PHY. ``VDDA`` is the PHY's analog supply. It has no wire but its
straps over the PHY's own columns and is never joined to ``VDD``.

The bump grid and the upper mesh are given in the following table, as the
grid scripts build them (run t8).

=============================== ===============================================
Item                            Value
=============================== ===============================================
M9 straps, each net             1.6 um wide, 19.2 um apart, in the phase of
                                the PHY's own columns
``VSS`` straps from ``VDD``     12.8 um east
bumps along a strap             every 28.8 um
``VSS`` rows from ``VDD`` rows  14.4 um north
area served by one bump         553 um² (19.2 x 28.8 um)
M8 straps, each net             1.6 um wide, every 9.6 um, no pins
``VDDA`` bumps                  two on each ``VDDA`` column, a quarter of the
                                PHY's height from its ends
=============================== ===============================================

The drop budgets end at the bumps, and the package and board are outside them.
The bump grid is derived in *Kasai-XENG specification*, Section 9.3.

5.2 Power and IR drop
---------------------

Sign-off's power check runs the workload (``test=workload``) in ``func`` at TT.
It takes each macro at its specified power, 9 mW for a bank and 5 mW for an
accumulator macro, where their Liberty views give 3.0 and 4.72 mW, and counts
each partition at the power of its own run (*Kasai-XENG specification*,
Section 9.2). The power by group is given in the following table.

============================= =============== ===================
Group                         Top (run t8)    Partition (run c6)
============================= =============== ===================
clock network                 1.31 mW         1.64 mW
sequential cells              1.64 mW         3.84 mW
combinational cells           2.12 mW         2.53 mW
partitions                    192.72 mW
corner-turn banks             71.99 mW
PHY                           0.05 mW
accumulator macros                            40.17 mW
total                         269.83 mW       48.18 mW
============================= =============== ===================

The partitions are four times 48.18 mW, the banks eight times 9.0 mW and the
accumulator macros eight times 5.02 mW. The PHY's Liberty view gives only the
internal power of its digital pins, and sign-off draws that figure from each of
the PHY's supplies.

Sign-off solves each supply net statically, fed with ideal supplies at its M9
pin shapes in the top and at its 25 M6 pin shapes in the partition. The worst
static drop is given in the following table.

================== ====== ================== ==================================== ======
Net and level      Share  Measured           Worst node                           Run
================== ====== ================== ==================================== ======
``VDD``, top       2%     1.14%, 7.95 mV     ``u_corr1`` (162.909, 67.857)        t8
``VSS``, top       2%     1.19%, 8.32 mV     ``u_corr2`` (230.253, 67.473)        t8
``VDDA``           2%     0.004%, 0.027 mV   ``u_phy`` (196.544, 215.28)          t8
``VDD``, partition 1%     0.65%, 4.56 mV     accumulator macro of slice 5         c6
``VSS``, partition 1%     0.46%, 3.21 mV     accumulator macro of slice 5         c6
================== ====== ================== ==================================== ======

The drops of the two levels add, to 1.79% on ``VDD`` and 1.65% on ``VSS``
against the 3% of each core rail (runs c6 and t8). The macro power is the specified figure,
not a measurement, so the power and the drop are estimates.

The ``VDDA`` figure was solved with the PHY at the 47.1 uW of its Liberty view,
about 67 uA, and not at the 60 mA of the specification (run t8). It gives
about 0.4 ohm from the four bumps to the node where the solver draws the
PHY's current, at the PHY's centre. Scaled to 60 mA, the same grid would drop
about 24 mV (3.4%), over the 2% share and over the 0.23 ohm of the
specification. This scaled figure is an estimate, and the real drop depends on
where along its columns the PHY draws its current. The ``VDDA`` drop at 60 mA
is therefore not shown to meet its share.

6 Clock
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

7 Port timing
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

8 Scan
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

9 What the chip provides
========================

The chip must provide the following:

* ``clk`` through its balanced tree, with any difference to 595 ps added ahead
  of the port, and ``pclk`` at 100 MHz.
* ``tu_sync`` from a register on the balanced ``clk`` tree, within 470 ps.
* An APB requester that meets the 4.5 ns budgets.
* ``rst_n`` and ``presetn``, which may be asserted at any time and are
  synchronized inside the top.
* Core ``VDD`` and ``VSS`` bumps on the grid of Section 5.1, and a separate
  0.7 V ``VDDA`` supply of at least 60 mA on its four bumps.
* The PHY's layout, its serial lanes and their package connections, which are
  not part of these views.
* Scan access to the 20 chains at 10 ns.
