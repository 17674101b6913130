.. ---------------------------------------------------------------------------
.. integration.rst: notes for chip integration
.. ---------------------------------------------------------------------------

================================
Kasai-XENG integration notes
================================

1 Design
========

``xeng_top`` is a hard block of 341.28 x 226.80 um in ASAP7, clocked at
833 ps (1.2 GHz). It contains four placed instances of the hardened partition
``xeng_corr`` (``u_corr0`` to ``u_corr3``) in a row along the south edge,
eight corner-turn banks along the north edge and the SerDes PHY
``serdes_x4`` (``u_phy``), a black box centred on the north edge. Every signal
port is on the west edge, and its function is specified in *Kasai-XENG
interface*, Section 3. Budgets, floorplan and power plan are derived in
*Kasai-XENG specification*, the outlines of both levels in its Section 8.
Both levels carry spare cells in their base layers for changes in metal
alone (Section 14).

The figures in these notes are those of the current layouts, built from
commit 54b8880 and signed off with SIGNOFF PASS at both levels. Run c26 is
the partition's sign-off, on the layout of runs c24 and c25, whose DEF it
equals byte for byte. Run t31 is the top's sign-off, and run f31 made the
flat timing, the project's own checks and the hand-off views on those
layouts. Run p3 is the testbench at four core periods. A figure that names
another run is that run's measurement on an earlier layout, given where no
run of the current layouts has made it. The part that a chip team takes is
given in Section 13.5, and the releases, with their commits, periods, runs
and make targets, in *Kasai-XENG specification*, Section 13.

2 Hand-off views
================

``make handoff`` gathers the views of both levels in one folder
(``build/handoff/``) with a manifest of their SHA-256 checksums
(``MANIFEST.sha256``). The views are
listed in the following table, with the state of each on the current
layouts.

==================== ================================== ============== ====================
View                 Contents                           Corners, modes State
==================== ================================== ============== ====================
top GDS              ``xeng_top`` with the four                        DRC and LVS pass
                     partition instances and the                       (run t31)
                     banks, without the PHY layout
top abstract         ``xeng_top`` LEF and Liberty,      SS, TT, FF     written (run f31)
                     each corner written in a session
                     of its own
partition GDS        ``xeng_corr``, routed                             DRC and LVS pass
                                                                       (run c26)
partition abstract   ``xeng_corr`` LEF and Liberty,     SS, TT, FF     built from the
                     one set for all four placements,                  layout of run c26,
                     each corner written in a session                  timed at 833 ps
                     of its own                                        (Section 13.2)
netlists             final netlists of ``xeng_top``                    equivalence pass
                     and ``xeng_corr``                                 (runs c26 and t31)
SPEF                 sign-off's extraction of each                     runs c26 and t31
                     level, one file for every corner
SDC                  plain SDC for each level, mode     ``func`` and   written and read as
                     and corner                         ``shift``,     plain SDC (run f31)
                                                        SS, TT, FF
partition budgets    ``xeng_corr_budgets.rst``, the     ``func`` and   written (run f31)
                     partition's port budgets, read     ``shift``,
                     from its hand-off SDC              SS, TT, FF
spare lists          the spare and tie cells of each                   gathered (run f31)
                     level (Section 14.1)
PHY views            ``serdes_x4`` LEF and Liberty,     SS, TT, FF     kept in ``views/``,
                     written from the PHY's data sheet                 copied
macro views          the kit's Liberty views of         typical only   copied from the kit
                     ``fakeram_256x128`` and
                     ``fakeregfile_128x64``
==================== ================================== ============== ====================

The SPEF of each level is the one that sign-off extracted and timed, not the
layout flow's. Sign-off writes the same file for every corner, and the hand-off
stops if the corners differ.

The SDC of each level, mode and corner are written by the timer from the
project's constraints, resolved on the level's LEFs, the final netlist and
the signed-off SPEF (``build/handoff/LEVEL/sdc/LEVEL_MODE_CORNER.sdc``).
Each port delay is stated against the clock pin of a reference register, the
one nearest the level's mean clock arrival at that corner, so each file
holds for its own corner only. The mean leaves out the clock pins of blocks
(the partitions, the banks, the accumulator macros and the PHY), which the
timer knows as blocks only from their LEFs. Each file holds constraint
commands and object queries only, with no ``source`` command, procedure or
variable. Times are in ps and loads in fF, the units of the kit's
standard-cell Liberty, which the timer must read before any other library.
``make handoff`` reads each file again in an interpreter that knows only
those commands, and stops on anything else.

``make check-handoff`` times each level and the flat design from the hand-off
folder alone, in both modes at SS and FF, and compares the 24 worst slacks
with sign-off's report of each level and with the logs of the flat timing
check, which uses the same timer. TT is not compared. The flat figures are
compared with ``tu_sync`` apart, since the flat check launches it at the
chip's insertion and the hand-off at the top's mean arrival. All 24 figures
agree within 0.5 ps, each level's with sign-off's to 0.01 ps and the flat
ones with the flat check's within 0.05 ps (run f31). The log is
``build/checks/handoff/compare.log``.

The timing views are written from the functional constraints without the
input driver, because the timing model would count its delay into each input
arc. The timing model leaves out path exceptions with ``-through`` or ``-to``,
so the top's model times the constrained crossings and the scan inputs more
tightly than the block does.

Flat timing reads both netlists, links the top, and reads sign-off's SPEF of
the top and the partition's under each instance path. It reads the top's
constraints resolved at the top level first, as sign-off and the hand-off do.
The partition Liberty models only the paths at its ports, and flat timing is
the reference for the paths between the levels. Its worst slacks over the
whole design, in both modes, are given in *Kasai-XENG specification*,
Section 7.3. In sign-off the partition has +20.6 ps of setup at SS and
+18.1 ps of hold at FF (run c26), and the top +90.9 ps and +11.8 ps (run
t31), the top's worst setup path being ``tu_sync`` at its port budget.

Paths through the accumulator macros and the corner-turn banks rest on the
kit's typical-only Liberty views with a 10% derate, so their slacks are
estimates. The accumulator macro's view gives 218 ps from clock to output
before the derate.

3 Pins
======

3.1 Top
-------

The top's pins are given by edge and layer in the following table, as the
routed DEF of run t18 holds them. Sign-off's frozen check keeps the ports,
pin shapes and outline of the current top (run t31).

============ ===== ============== ============================================
Edge         Layer Pins           Contents
============ ===== ============== ============================================
west         M4    128            every signal port (Section 3.2)
north        none  0              ``u_phy`` stands 1.08 um inside the edge
south        none  0
east         none  0
over the die M9    230            113 ``VDD``, 113 ``VSS`` and 4 ``VDDA`` bump
                                  pins (Section 5.1)
============ ===== ============== ============================================

The PHY's serial lanes leave through the PHY's layout, which the chip
provides, and have no pin in the top's views.

3.2 West edge
-------------

The signal pins stand in three groups along the west edge, each beside the
logic or the pins that it serves. The pin script spreads each group evenly
over a span of the edge and puts each pin on the nearest M4 track. The groups
follow one another from south to north, and within a group the ports follow
the order listed, bit 0 first. Each pin is an M4 shape on a track, 0.096 um
deep and 0.024 um wide, from x 0 to 0.096 um. The groups are given in the
following table, with coordinates from the die's lower left corner and the
pin centres of the routed DEF (run t18).

====== ======================================= ==== ================ ================
Group  Ports, south to north                   Pins Span, y (um)     Pin centres,
                                                                     y (um)
====== ======================================= ==== ================ ================
scan   ``scan_in[0]`` to ``scan_in[19]``, then 40   105.22 to        105.468 to
       ``scan_out[0]`` to ``scan_out[19]``          125.22, 0.5 a    124.956, 0.48 or
                                                    pin              0.528 apart
core   ``rst_n``, ``tu_sync``, ``clk``,        5    127.22 to        128.268, 130.380,
       ``scan_en``, ``scan_mode``                   137.72, 2.1 a    132.492, 134.556,
                                                    pin              136.668
APB    ``pclk``, ``presetn``, then the         83   143.72 to        144.204 to
       ``apb_*`` ports in name order                223.72, about    223.260, 0.96 or
                                                    0.96 a pin       1.008 apart
====== ======================================= ==== ================ ================

The scan group lies at the foot of the crossing, from 1 to 21 um above the
partitions' north edges (y 104.22 um), which carry the partitions' scan pins.
It does not stand beside the partition row, because ``u_corr0`` stands
1.97 um from the core's west edge, which leaves no rows there for the ports'
first buffers. The core group lies above it in the crossing, 2 um above the
scan group and 4 um clear of the banks, with ``clk`` in its middle slot
(y 132.492 um), from where the clock trunk runs east 1 um below the PHY
keep-out (y 124.72 um). The APB group lies beside the register block west of
the banks.

3.3 Partition
-------------

The partition is placed only inside the top, four times in R0 along the
south edge of the core, with channels of 10.8 um between them and the row
centred in the core. The floorplan scripts place ``u_corr0`` to ``u_corr3``
with their lower left corners at x 4.128, 90.096, 176.064 and 262.032 um and
y 1.08 um, and the routed top of run t18 holds them there, fixed in R0. Its
abstract is 75.168 x 103.14 um and obstructs the whole outline on M1 to M6
and on the threshold-voltage layers. Its pins are given in the following
table.

============ ===== ===== =============================================
Edge         Layer Pins  Contents
============ ===== ===== =============================================
north        M5    112   every signal port, centres from x 9.228 to
                         65.772 um in regions from x 1.503 to
                         73.665 um
over the die M6    38    19 ``VDD`` and 19 ``VSS`` straps, 0.288 um
                         wide, east to west across the core (x 1.08
                         to 74.088 um), joined by the top's M7 straps
============ ===== ===== =============================================

Each signal pin is an M5 shape on a track, 0.024 um wide and 0.084 um deep
(y 103.056 to 103.140 um). The pins stand in five groups along the north
edge, given in the following table from west to east. The pin script holds
each group to a region of the edge, a fixed share of the die's width, and
keeps the order of every group, single pins included. Inside its region each
group stands on every second M5 track, 0.096 um apart, as the routed DEF and
the abstract LEF of run c14 give them. Sign-off's frozen check keeps the
ports, pin shapes and outline of the current partition (run c26).

============ ================================================ ==== ================ ================
Group        Ports, west to east                              Pins Region x (um)    Pin centres,
                                                                                    x (um)
============ ================================================ ==== ================ ================
scan, west   ``scan_mode``, ``scan_in[1]``, ``scan_in[0]``,   6    1.503 to 9.772   9.228 to 9.708
             ``scan_out[1]``, ``scan_out[0]``, ``scan_en``
sample       ``rst_n``, ``smp_sof``, ``smp_valid``, then      67   10.524 to 36.081 28.332 to 34.668
             ``smp_data[0]`` to ``smp_data[63]``
clock        ``clk``                                          1    36.832 to 38.336 36.876
dump         ``dmp_data[0]`` to ``dmp_data[31]``, then        34   39.087 to 64.644 39.180 to 42.348
             ``dmp_sof``, ``dmp_valid``
scan, east   ``scan_out[3]``, ``scan_out[2]``,                4    65.396 to 73.665 65.484 to 65.772
             ``scan_in[3]``, ``scan_in[2]``
============ ================================================ ==== ================ ================

The supply straps stand every 5.4 um per net. Their centres are at
y 1.593 + 5.4 k um for ``VSS`` and 1.977 + 5.4 k um for ``VDD``, k from 0 to
18.

4 Blockages and routing layers
==============================

The PHY keep-out and the blockages of the top are given in the following
table, with the extents that the floorplan scripts give. The floorplan check
of the routed top measures each of them and passes on the layout of run t18.
The nearest instance stands 10.00 um from the PHY, no net runs over it and no
layer is left open there, no signal runs above M7, and the supply mesh is
present on every layer up to M9.

======================== ============================ ========= ============================
Item                     Extent (um)                  Layers    Checked
======================== ============================ ========= ============================
PHY keep-out             10 west, east and south of   placement no instance inside
                         ``u_phy``, x 140.624 to
                         200.624, y 125.720 to the
                         north edge
PHY signal obstruction   ``u_phy`` above its pin      M1 to M7  no net over the PHY, no
                         strip, x 150.624 to 190.624,           layer left open
                         y 136.012 to 225.720
signal routing           whole die                    M2 to M7  no net above M7
supply mesh              whole die                    M1 to M9  M8 and M9 carry supplies
                                                                only
======================== ============================ ========= ============================

No top-level signal crosses the PHY, so every east-west signal passes through
the crossing between the PHY and the partitions, 31.5 um tall. Over the
partitions the top routes on M7 alone, because the partition's abstract
obstructs M1 to M6. M1 holds cell pins and the supply rails only. Sign-off
records a wire length of 405,210 um at the top (run t31) and 69,997.8 um in
the partition (run c26).

The top's abstract LEF obstructs the whole die, 341.28 x 226.80 um, on M1 to
M9 and on the threshold-voltage layers. The chip therefore routes nothing
over the block and connects to it only at its pins. The supply pins lie
inside the M9 obstruction, so each is reached from the bump layer above M9.

5 Supplies and power
====================

5.1 Supply pins and bumps
-------------------------

The top has three supplies, given in the following table. Every supply pin is
an M9 pad shape 20 um long on a strap of the top's mesh, and the chip places
one bump on each. Coordinates are pad centres from the die's lower left
corner. The places follow from the PHY's place and the grid scripts, which
take the M9 straps' phase from the PHY's supply columns and start the bump
rows half a row above the core's south edge. Of the 17 straps of each core
net, the 15 that run the core's full height carry seven bumps each and the
two that run into the PHY's columns carry four.

====== ======= ============== ========== ==========================================
Net    Voltage Pins           Pad (um)   Place (um)
====== ======= ============== ========== ==========================================
VDD    0.7 V   113            1.6 x 20   17 M9 straps at x 20.224 + 19.2 k, rows
                                         every 28.8 from y 15.48
VSS    0.7 V   113            1.6 x 20   17 M9 straps at x 13.824 + 19.2 k, rows
                                         every 28.8 from y 29.88
VDDA   0.7 V   4              3.2 x 20   the PHY's two ``VDDA`` columns, x 161.024
                                         and 180.224, at y 166.32 and 195.12
====== ======= ============== ========== ==========================================

The straps keep the phase of the PHY's columns, so the westmost ``VDD``
strap (x 20.224 um) and the eastmost ``VSS`` strap (x 321.024 um) stand
about 18 um from the core's edges, and their bumps serve more area than the
others. The four straps that run into the PHY's ``VDD`` and ``VSS``
columns, at x 154.624 and 173.824 um for ``VDD`` and 167.424 and 186.624 um
for ``VSS``, end at the PHY's south edge, so no core bump stands over the
PHY. ``VDDA`` is the PHY's analog supply. It has no wire but its straps over
the PHY's columns and is not joined to ``VDD``.

The bump grid and the upper mesh are given in the following table, as the
grid scripts build them.

=============================== ===============================================
Item                            Value
=============================== ===============================================
M9 straps, each net             1.6 um wide, 19.2 um apart, in the phase of
                                the PHY's columns
``VSS`` straps from ``VDD``     12.8 um east
bumps along a strap             every 28.8 um
``VSS`` rows from ``VDD`` rows  14.4 um north
area served by one bump         553 um² (19.2 x 28.8 um), more on the
                                westmost ``VDD`` and eastmost ``VSS``
                                straps
M8 straps, each net             1.4 um wide, every 4.8 um, 1.0 um from the
                                other net's strap, no pins
M7 straps, each net             every 5.4 um, and over each partition and
                                its halo 0.544 um wide and 0.806 um apart,
                                every 2.7 um
``VDDA`` bumps                  two on each ``VDDA`` column, one bump row
                                (28.8 um) apart, centred on the PHY
=============================== ===============================================

The drop budgets end at the bumps, and the package and board are outside them.
The bump grid is derived in *Kasai-XENG specification*, Section 9.3, the M8
pitch and width in its Section 9.1, and the M7 straps over the partitions
in its Section 15.4. The M8 straps of the two nets stand 1.0 um apart, the spacing
that the kit's LEF requires between M8 wires 1.0 um wide or wider. The router
reports no violation on the top (run t31). Sign-off does not judge that rule
(*Kasai-XENG specification*, Section 12).

5.2 Power and IR drop
---------------------

Sign-off's power check runs the workload (``test=workload``) in ``func`` at TT.
It takes each bank at the specified 9 mW, 6.0 mW over the 3.0 mW of its
Liberty view, and each accumulator macro at the kit view's own power, 5.86 to
5.87 mW, which is above the specified 5 mW because sign-off takes no negative
addition. Each partition counts at the power of its own run
(*Kasai-XENG specification*, Section 9.2). One partition draws 62.04 mW
(run c26), and the top with its four partitions 329.2 mW (run t31). The bank
power is the specified figure, not a measurement, so the power and the drop
are estimates.

The top's combinational cells include the hold buffers of the scan inputs
(Section 10), which toggle in ``func`` too. The PHY's Liberty view gives
only the internal power of its digital pins, and sign-off draws that figure
from each of the PHY's supplies.

Sign-off solves each supply net statically, fed with ideal supplies at its M9
pin shapes in the top and at its 38 M6 pin shapes in the partition. It draws
each partition's current at the partition's centre. The project's analog
supply check (``make check-vdda``) solves ``VDDA`` again at the specified
60 mA, drawn at the PHY's centre, on the routed top. The drops of each
level and of ``VDDA``, and their sums against the 3% of each core rail, are
given in *Kasai-XENG specification*, Section 15.4. The worst node of the top
lies in an end partition on ``VSS`` (``u_corr0``, run t31), since the end
partitions lie farther from one rail's M9 straps than the middle ones
(Section 5.1).

The four ``VDDA`` bumps stand one bump row (28.8 um) apart and centred on
the PHY, because with the bumps a quarter of the PHY's height from its ends
the same check gave 3.44% at 60 mA, over the 2% share (the straps and bumps
of run t8). With one bump of the four the check reads 4.95% and fails
(sign-off's fault ``vdda_one_bump``, run t10), so the chip must connect all
four.

6 Clocks
========

6.1 Insertion delay and skew
----------------------------

The chip balances every block to 595 ps of insertion delay at SS. Inside the
top each register and macro clock pin is reached from the ``clk`` port within
that figure, counted flat through the partitions, with at most 100 ps of skew
(*Kasai-XENG specification*, Section 6.1). The flat timing check measures both
over every clock sink of the routed design, with the derates of the mode,
and its figures at SS, TT and FF are given in *Kasai-XENG specification*,
Section 6.1. The limits of 595 ps and 100 ps apply at SS, and the chip may
add ahead of the ``clk`` port up to the difference between 595 ps and the
latest sink at SS. The TT and FF figures serve the chip's balancing at those
corners, where the chip's tree is faster too. Each bank's clock pin is fed
through a feed buffer beside an upper net of the tree and delay stages beside
the pin, so that it arrives with the registers around it.

The port budgets count from the mean clock arrival at the registers of their
level. The hand-off SDC states each port delay against the clock pin of a
reference register near that mean at each corner (Section 2).

``pclk`` is a separate 100 MHz clock, asynchronous to ``clk``, and needs no
balancing beyond its APB budgets. In ``shift`` both clocks run at 10 ns.

6.2 PHY clock-pin lead
----------------------

The PHY adds a fixed 240 ps after its clock pin, and its internal clock must
land within 100 ps of the registers facing it. The lead of those registers
over the PHY's clock pin must therefore lie between 140 and 340 ps at every
corner (*Kasai-XENG specification*, Section 6.2). The PHY's clock pin is
tapped early from the top's trunk for this purpose. The layout sets the lead
on the two binding margins, the latest facing register's lead under 340 ps at
SS and the earliest one's over 140 ps at FF. It adds delay stages, each the
``BUFx2`` of the R, L or SL flavour that leaves the smaller margin highest,
while that raises the smaller margin. Both margins are read from late
arrivals, as the window is judged, the fast one at the fast corner alone.

The layout sets the lead on placement parasitics, so the routed margins are
what the flat timing check measures, and the check must pass again after each
rebuild of the top's tree. It measures the lead of every register facing the
PHY, and its figures are given in *Kasai-XENG
specification*, Section 6.2. This balance is internal to the top and needs
nothing from the chip.

7 Port budgets
==============

7.1 Top
-------

An input delay is the time taken outside the top after the launching edge, and
an output delay the time needed outside before the capturing edge. Both count
from the mean clock arrival at the top's registers (Section 6.1). Each input
is driven by a ``BUFx4_ASAP7_75t_R`` and each output loads 10 fF. The budgets
of the top's ports are given in the following table, as sign-off checks them
(run t31).

================================== ====== ========== ============ =========
Ports                              Mode   Clock      Max          Min
================================== ====== ========== ============ =========
``apb_psel``, ``apb_penable``,     func   ``pclk``   4.5 ns       0
``apb_pwrite``, ``apb_paddr``,
``apb_pwdata`` (in)
``apb_prdata``, ``apb_pready``,    func   ``pclk``   4.5 ns       0
``apb_pslverr`` (out)
``tu_sync``                        func   ``clk``    470 ps       0
``tu_sync``                        shift  ``clk``    4.5 ns       0
``scan_in[18:0]``,                 shift  ``clk``    4.5 ns       0
``scan_out[18:0]``
``scan_in[19]``, ``scan_out[19]``  shift  ``pclk``   4.5 ns       0
``scan_in``, ``scan_out``          func   chain's    not timed    0
                                          clock
``scan_en``                        shift  ``clk``    4.5 ns       0
``scan_en``                        func   held at 0  not timed    not timed
``scan_mode``                      both   held       not timed    not timed
``rst_n``                          both   none       one ``clk``  not timed
                                                     period
``presetn``                        both   none       one ``pclk`` not timed
                                                     period
================================== ====== ========== ============ =========

The APB paths have 5.5 ns inside the top. The scan budgets are 45% of the
chain's clock period, the same share as the APB port takes. In ``func`` the
scan ports have false paths for setup only, because with ``scan_en`` at 0 no
scan flop takes its chain input, and their hold is kept. ``scan_mode`` is
held by case analysis, at 0 in ``func`` and at 1 in ``shift``. ``scan_en`` is
held at 0 in ``func`` and is free in ``shift``, with the chain inputs' budget
of 4.5 ns, so that sign-off times it at 10 ns to every scan multiplexer and
clock-gate test enable of both levels. ``rst_n`` and ``presetn`` are bounded to
one period of the clock that they reset, up to their reset synchronizers,
with no hold or removal check (Section 8).

7.2 Sync pulse
--------------

``tu_sync`` must be launched by a ``clk`` register on the chip's balanced
tree, which reaches it 595 ps after the clock source at SS, and must reach the
port between 0 and 470 ps after that launch edge. Sign-off's constraints
count the budget from the top's mean clock arrival, as for all ports. The
layout's constraints and the project's flat timing check time it from the
chip's launch, at 595 ps at SS and at 282 ps at FF, so that setup and hold
repair aim at the same window (*Kasai-XENG specification*, Sections 7.2 and
15.3).

The path inside the top must fit the window between setup from the launch
at SS and hold from the launch at FF, and its capture register
``u_framer.sync_pulse`` stands beside the ``tu_sync`` pin with SLVT delay
cells sized to the window's middle (*Kasai-XENG specification*, Section
15.3). The flat check's margins on the current top are given in
*Kasai-XENG specification*, Section 7.2. The chip's launch must come no
later than 595 ps at SS and no earlier than 282 ps at FF. The 282 ps is the
chip's 595 ps scaled like the top's own tree, so the FF launch assumes that
the chip's tree scales between corners like the top's, and a chip tree that
is relatively faster at FF is not covered. A launch from an unbalanced point
of the tree breaks this budget.

7.3 Partition
-------------

All four placements of the partition share one budget set. Every partition
port is registered next to its pin, and so is the top's end of it. The top's
side gets 60% of the period and the partition keeps the rest less the 30 ps of
uncertainty, 500 ps and 303 ps at 833 ps. The minimum delays are 0, because
both levels balance the clock to the same insertion (*Kasai-XENG
specification*, Section 7.3). Each input is driven by a ``BUFx4_ASAP7_75t_R``
of the top and each output loads 4 fF. The budgets are given in the following
table, as sign-off checks them (run c26). The hand-off carries the same
budgets for every mode and corner in ``xeng_corr_budgets.rst`` (Section 2).

=================================== ======= =========== =========== ====
Ports                               Mode    Top side    Partition   Min
                                            (max)       side
=================================== ======= =========== =========== ====
``smp_valid``, ``smp_sof``,         func    500 ps      303 ps      0
``smp_data``, ``rst_n`` (in)
``dmp_valid``, ``dmp_sof``,         func    500 ps      303 ps      0
``dmp_data`` (out)
``scan_in`` (in), ``scan_out``      shift   6.0 ns      3.97 ns     0
(out)
``scan_en`` (in)                    shift   6.0 ns      3.97 ns     0
``scan_en`` (in)                    func    held at 0   held at 0   held
``scan_mode`` (in)                  both    held        held        held
=================================== ======= =========== =========== ====

The partition's timing views are written with ``scan_en`` and ``scan_mode``
free and a budget of 0, so that they hold the arcs of both of the top's modes.
The budgets leave out the skew between the levels, and flat timing is the
final check of each boundary path (Section 2).

8 Resets
========

Each clock domain has an active-low reset, asserted asynchronously and
released through a synchronizer on that domain's clock. The two resets are
independent and may be asserted at any time and in either order, and a reset
of one domain leaves the other running. The synchronizers are given in the
following table, and the behaviour of each domain in reset is specified in
*Kasai-XENG interface*, Sections 7.1 and 7.2.

========= =========== ===========================================================
Domain    Reset       Synchronizer
========= =========== ===========================================================
``clk``   ``rst_n``   two ``clk`` flops, and a third for the receive capture and
                      the partitions, so that all four partitions leave reset in
                      the same cycle
``pclk``  ``presetn`` two ``pclk`` flops
========= =========== ===========================================================

While ``rst_n`` alone is low, the ``pclk`` registers keep their values and
the APB port still answers. The APB side sees the core reset through the
core reset flag, which ``STATE.core_in_reset`` shows. While the flag is 1,
an access to a ``clk``-domain register ends with ``apb_pslverr`` and read
data 0. The flag's timing against ``rst_n``, and the outcome of an access
that meets its edges, are specified in *Kasai-XENG interface*, Section 6.2.

``rst_n`` and ``presetn`` reach only their reset synchronizers and the
``scan_mode`` bypass. Each is bounded to one period of the clock that it
resets, with no hold or removal check. With ``scan_mode`` high the
synchronizers are bypassed, so ``rst_n`` and ``presetn`` reach registers
directly (*Kasai-XENG specification*, Section 7.1) and must be held high for
the whole of a scan pattern. Sign-off's
crossings check lists them as a crossing of ``shift`` with that reason.

The reset runs of the testbench (``test=core_reset``, ``test=apb_reset`` and
``test=scan_reset``) pass on the RTL and on the synthesized and final
netlists (run t31), and ``test=core_reset`` passes at
core periods of 0.80, 0.833, 0.941 and 1.00 ns (run p3). The project's reset
check finds no unknown control output after reset in either domain
(run f31).

9 Station number
================

Software gives the block a station number by writing STATION (offset 0x040,
bits 6:0, reset 0, ``pclk`` domain). Each transmit header carries the core's
copy of the number in bits 23:17 and its valid flag in bit 24 (*Kasai-XENG
interface*, Section 4.4), and a receiver uses bits 23:17 only where bit 24
is 1.

Software writes STATION once after ``presetn``. The number is kept through
every core reset, and the block sends it to the core again by itself once the
core is out of reset, so software does nothing after ``rst_n``. After an APB
reset STATION reads 0 and nothing is sent until software writes it again,
while the headers carry the last number that the core received. No STATION
access ends with ``apb_pslverr``. No register shows the valid flag, and the
end of a write while the core is out of reset tells software that the core
has the number. The wait states of each case and the races with both resets
are specified in *Kasai-XENG interface*, Section 6.3.

10 Scan
=======

Scan is full, with 20 chains from ``scan_in[n]`` to ``scan_out[n]``, each of
at most 1,500 flops. Chains 0 to 15 are the partitions' four chains each
(chain ``4p + k`` is chain ``k`` of ``u_corr<p>``) and chains 16 to 18 the
top's ``clk`` flops, all on ``clk``, and chain 19 the top's ``pclk`` flops.
Their lengths and the flops left off them are given in *Kasai-XENG
specification*, Section 10. Every flop on a chain is an ASAP7 ``SDFH`` scan
flop with a QN output only, so each flop inverts, and a chain inverts where
its length is odd. Each chain has one clock, and its order comes with the
netlist.

Shift mode holds ``scan_mode`` at 1 and times ``scan_en`` from the port with
a budget of 4.5 ns, and both clocks run at 10 ns. The project's scan-shift
check shifts a pattern through all 20 chains of the routed top and finds
each ``scan_out`` known after exactly its chain length, with no wrong bit
(run f31). The top keeps a hold margin at FF on its scan inputs through a
``BUFx2`` in front of each ``SI`` pin where needed (*Kasai-XENG
specification*, Section 15.5). The hand-off holds no test patterns.

11 Known weaknesses
===================

The known risks and weaknesses of the block, with the figures and runs that
measure them, are listed in *Kasai-XENG specification*, Section 12.

12 What the chip provides
=========================

The chip must provide the following:

* ``clk`` at 833 ps through its balanced tree, with any difference to
  595 ps at SS added ahead of the port (Section 6.1), and ``pclk`` at
  100 MHz.
* ``tu_sync`` from a register on the balanced ``clk`` tree, within its
  budget and launch window (Section 7.2).
* The analog team's confirmation that the PHY's parallel side runs at
  1.2 GHz with the windows of its data sheet (Section 13.3).
* An APB requester that meets the budgets of Section 7.1.
* ``rst_n`` and ``presetn``, which may be asserted at any time and are
  synchronized inside the top.
* Core ``VDD`` and ``VSS`` bumps on each of their pins (Section 5.1), and a
  separate 0.7 V ``VDDA`` supply of at least 60 mA on all four of its bumps.
* The PHY's layout, its serial lanes and their package connections, which are
  not part of these views.
* No wire over the block on M1 to M9.
* Scan access to the 20 chains at 10 ns, with ``scan_en`` and the chain
  inputs within their budgets (Section 7.1) and ``rst_n`` and ``presetn`` held
  high for the whole of each pattern.

13 The 1.2 GHz grade
====================

13.1 Budgets
------------

The grade runs ``clk`` at 833 ps, and the budgets of Section 7 are stated at
that period. The partition's port budgets follow the period, with 60% of it on
the top's side (Section 7.3), and so does the ``rst_n`` bound of one ``clk``
period (Section 7.1). The crossings between ``clk`` and ``pclk`` are bounded
at one ``clk`` period, 833 ps, data path only and with no hold check
(*Kasai-XENG specification*, Section 7.4). The APB, scan and ``tu_sync``
budgets are fixed in time. The ``tu_sync`` launch window of Section 7.2 is
the narrowest condition that the grade puts on the chip.

13.2 Views at 833 ps
--------------------

The partition's abstract is built from its layout at 833 ps (run c26). Its
Liberty views at SS, TT and FF, each written in a session of its own, time
the ports with the budgets of Section 7.3 and state the accumulate loop as a
minimum period at the clock pin, which the top's sign-off checks at each
partition's clock pin (*Kasai-XENG specification*, Section 7.3). The
1.0625 GHz part's views state its own accumulate loop, which the top misses
at 833 ps, so the views of the two parts must not be mixed (*Kasai-XENG
specification*, Section 15.2). The
hand-off of Section 2 holds the views of both levels, with ``clk`` at 833 ps
in the plain SDC and 500 ps and 303 ps in the partition's budget table.

13.3 PHY at 1.2 GHz
-------------------

The PHY's data sheet states its windows in picoseconds and gives no maximum
clock. The grade takes its parallel side at 1.2 GHz with the same windows,
listed in the following table as the PHY's views carry them.

================================= ===========================================
Figure                            Value
================================= ===========================================
internal insertion                240 ps after the clock pin, at every corner
receive data valid                560 ps after the clock pin
receive data changes              no earlier than 300 ps after the clock pin
transmit setup and hold           200 ps and 60 ps at the clock pin
================================= ===========================================

The analog team must confirm that the PHY's parallel side runs at 1.2 GHz
with these windows. Until it does, the grade's receive and transmit timing
rests on the data sheet alone (*Kasai-XENG specification*, Section 6.3).

13.4 The 1.0625 GHz part
------------------------

The 1.0625 GHz part runs ``clk`` at 941 ps. ``make release-1.2`` builds it
from commit a432df4 and checks its layouts against the checksums of its
release run (runs c16, t21 and f21). It has the same outlines, ports, pin
order, pin shapes, bumps and supplies as the 1.2 GHz part, so a chip can
take either part without a change of floorplan, pins, bumps or supplies,
and changes only the budgets (Section 13.1) and the views (Section 13.2).

13.5 What a chip team takes for the 1.2 GHz part
------------------------------------------------

The 1.2 GHz part is released as release 1.4, on commit bcd4efe (release run
c25, t30 and f30). ``make release-1.4`` builds it again and checks it against
that run's checksums, and ``make handoff`` gathers its views (Section 2).

The layouts whose figures these notes give (runs c26, t31 and f31, commit
54b8880) are not released. Their partition is release 1.4's. Their top
differs from release 1.4's in the status block's snapshot handshake
(*Kasai-XENG specification*, Section 7.4) and in its placement and clock
tree, and keeps release 1.4's outline, ports, pin shapes, supply pins and
budgets.

14 Spare cells and metal-only changes
=====================================

14.1 Spare cells
----------------

Both levels carry spare cells in their base layers, in clusters by region of
the data flow (*Kasai-XENG specification*, Section 16). The partition has 7
clusters, with 105 cells and 189 ties (run c26), and the top 13, with 196
cells and 354 ties (run t31). Each partition instance of the top holds the
partition's 7. The spares and their scan links are in the views of both
levels.

The spare list of each level is a generated file of the hand-off folder
(``xeng_corr/xeng_corr_spares.csv``, ``xeng_top/xeng_top_spares.csv``),
also committed under ``doc/spares``. Each line gives one spare or tie cell:
its instance, cell, threshold, the centre of its place in um, its region and
cluster, and for a spare flop its clock leaf, its scan chain and its
clock's trace from the leaf to the port through buffers alone.

14.2 What a metal-only change needs
-----------------------------------

A chip team that asks for a change in metal alone, or makes one, needs the
following:

* The released layout of the level, rebuilt from its release commit and
  checked against the release's checksums (``make release-1.4``, commit
  bcd4efe, release run c25, t30 and f30). It is the start of the change and
  of sign-off's frozen check, which then keeps the base layers (the same
  cells in the same places, fill included), ports, pins and outline.
* The spare list, to take the nearest cluster's cells by name. A tie's net
  is cut from the input that the change takes, and no other input loses its
  tie. A cluster's scan flop is already clocked from an ungated leaf,
  balanced with it and stitched into a chain, and its D is the only input
  to free.
* The route of the changed nets alone, with every other net, the clock nets
  first, held as special wiring, and the changed nets' wiring spliced into
  the released layout. The router moves neighbouring wires and clock trunks
  even when they are marked fixed.
* The clock arrival at every register compared with the released layout's,
  the PHY-facing and ``tu_sync`` capture registers above all, because with
  the base layers frozen no threshold swap or delay cell is left to repair a
  shift. ``make corr-clock-compare`` and ``make top-clock-compare`` compare
  with release 1.3's layouts.
* The level's sign-off and the flat checks again, with the function's new
  netlist as the equivalence reference.

14.3 Clock of the spare flops
-----------------------------

Each spare flop is clocked from an ungated leaf of its domain's tree and
balanced with it (*Kasai-XENG specification*, Section 16.4). Where every
nearby leaf is gated, the spare flop hangs on a leaf whose driver stands far
away, and it sets the level's clock slew. A register that a change builds
from such a flop is clocked later than its neighbours. The spare stage also
routes again each leaf that takes a spare flop, which moves the clocks of
that leaf's other flops by a few ps. The flops concerned and their figures
are listed in *Kasai-XENG specification*, Section 12.
