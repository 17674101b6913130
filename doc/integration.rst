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
*Kasai-XENG specification*.

These notes describe release 1.4 of the block, its 1.2 GHz grade with
spare cells in the base layers of both levels (Section 14; *Kasai-XENG
specification*, Section 16), released on commit bcd4efe (runs c25, t30 and
f30), and the head of its branch, which is release 1.4 with the status
block's snapshot handshake changed at the top (*Kasai-XENG specification*,
Section 17). The head's partition is release 1.4's, and its top is laid
out again with the same outline, ports, pin shapes, supply pins and
budgets; it was signed off in runs c26, t31 and f31 and is not released. It is
release 1.3 with the spares added and nothing else changed, and release
1.3 is release 1.2 closed at 833 ps instead of 941 ps as a drop-in part,
with release 1.2's function, RTL, outlines, ports, pin order, pin shapes
and supply pins (*Kasai-XENG specification*, Section 15). Its budgets, views and the
condition on the PHY are given in Section 13. Release 1.2 stays the
1.0625 GHz part (941 ps), and ``make release-1.2`` builds it again from
commit a432df4 and checks it against its release run's checksums.

Release 1.2 kept the function, RTL, ports and port budgets of release 1.1
and recovered area with a squarer partition of 75.168 x 103.14 um, whose
accumulator macros stand at most three high. Both levels were laid out
again, and the top shrank from release 1.1's 393.12 x 261.36 um to
341.28 x 226.80 um (*Kasai-XENG specification*, Section 14). The outlines,
pins and grids below are those of release 1.2's routed layouts, which
release 1.3 keeps. Figures that name runs c14, t20 and f20 are release
1.2's. They come from the partition's sign-off (run c14, commit 2534542),
the top's sign-off (run t20, commit 5280f9b) and the flat and project checks
on those layouts (run f20, commit a432df4), all with SIGNOFF PASS or PASS.
The release run from a clean clone of commit a432df4 (runs c16, t21 and f21)
repeats those layouts bit for bit with SIGNOFF PASS at both levels and every
own check passing, and gathers the hand-off views of release 1.2.

Figures of release 1.3 name runs c19 (the partition's sign-off, SIGNOFF
PASS), t24 (the top's sign-off) and f24 (the flat and project checks, every
one passing), and runs c21 and t26 for the function checks on the same
layouts with the testbench of *Kasai-XENG specification*, Section 15.9.
The release run from a clean clone of commit 08a0f15 (runs c22, t27 and
f27) rebuilt those layouts byte for byte, gave SIGNOFF PASS at both levels
at the release bars and passed every own check with the same figures, and
gathered the hand-off views of release 1.3 (Section 13.5). Runs t22 and f22
are release 1.2's layouts timed at 833 ps.

Release 1.0 (commit 19923db, runs c9, t11 and f10) and release 1.1 (commit
682cc9f, runs c11, t14 and f12) were signed off at the release bars. Release
1.1 added the station number (Section 9) as an ECO on release 1.0's routed
top, with release 1.0's partition bit for bit. Figures below that name runs
c8, t10 and f9 are those of release 1.0, which release 1.1 kept where the ECO
did not change them, and they are given for comparison.

2 Hand-off views
================

``make handoff`` gathers the views of both levels in one folder
(``build/handoff/``) with a manifest of their SHA-256 checksums
(``MANIFEST.sha256``), 34 files in all in release 1.0 (run f9). The views
are listed in the following table, with the state of each in release 1.2.

==================== ================================== ============== ====================
View                 Contents                           Corners, modes State in release 1.2
==================== ================================== ============== ====================
top GDS              ``xeng_top`` with the four                        DRC and LVS pass
                     partition instances and the                       (run t20)
                     banks, without the PHY layout
top abstract         ``xeng_top`` LEF and Liberty,      SS, TT, FF     written (run f20)
                     each corner written in a session
                     of its own
partition GDS        ``xeng_corr``, routed                             DRC and LVS pass
                                                                       (run c14)
partition abstract   ``xeng_corr`` LEF and Liberty,     SS, TT, FF     built from the
                     one set for all four placements,                  layout of run c14
                     each corner written in a session
                     of its own
netlists             final netlists of ``xeng_top``                    equivalence pass
                     and ``xeng_corr``                                 (runs c14 and t20)
SPEF                 sign-off's extraction of each                     runs c14 and t20
                     level, one file for every corner
SDC                  plain SDC for each level, mode     ``func`` and   written and read as
                     and corner                         ``shift``,     plain SDC (run f20)
                                                        SS, TT, FF
partition budgets    ``xeng_corr_budgets.rst``, the     ``func`` and   written (run f20)
                     partition's port budgets, read     ``shift``,
                     from its hand-off SDC              SS, TT, FF
PHY views            ``serdes_x4`` LEF and Liberty,     SS, TT, FF     kept in ``views/``,
                     written from the PHY's data sheet                 copied
macro views          the kit's Liberty views of         typical only   copied from the kit
                     ``fakeram_256x128`` and
                     ``fakeregfile_128x64``
==================== ================================== ============== ====================

Release 1.3 gathers the same views from its own layouts. Its partition
abstract is built from the layout of run c19 with Liberty timed at 833 ps
(Section 13.2). Its GDS pass DRC and LVS and its netlists pass equivalence
at both levels, and its SPEF are those that sign-off extracted (runs c19 and
t24). The hand-off timing check of release 1.3 is given in Section 13.2.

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
timer knows as blocks only from their LEFs. Each file holds constraint commands and object queries only,
with no ``source`` command, procedure or variable. Times are in ps and loads
in fF, the units of the kit's standard-cell Liberty, which the timer must
read before any other library. ``make handoff`` reads each file again in an
interpreter that knows only those commands, and stops on anything else.

``make check-handoff`` times each level and the flat design from the hand-off
folder alone and compares the worst slacks with sign-off's report of each
level and with the logs of the flat timing check. The flat figures are
compared with ``tu_sync`` apart, since the flat check launches it at the
chip's insertion and the hand-off at the top's mean arrival. In release 1.2
all 24 figures agree: each level's equals sign-off's to 0.01 ps, and the
flat ones the flat check's to 0.03 ps (run f20). The flat check times in
OpenSTA, as the hand-off does. The release run of commit 8af3b69 had resolved the constraints
from the netlist alone, and its mean arrival at the top counted the 13 block
clock pins as registers and chose another reference register than sign-off,
which put the top's shift setup at SS 0.53 ps off (runs f16 and f17).
Release 1.1's agreed within 0.49 ps (run f12), and release 1.0's are given
in the following table (run f9).

========= ======= ====== =================== =================== ========
Level     Mode    Corner Setup, hand-off     Hold, hand-off      Worst
                         and reference       and reference       gap
========= ======= ====== =================== =================== ========
xeng_corr func    SS     +31.21 / +31.21 ps  +25.74 / +25.74 ps  0.00 ps
xeng_corr func    FF     +236.45 / +236.44   +9.83 / +9.83       0.00
xeng_corr shift   SS     +3,145.40 /         +25.74 / +25.74     0.00
                         +3,145.40
xeng_corr shift   FF     +3,563.06 /         +9.83 / +9.83       0.00
                         +3,563.06
xeng_top  func    SS     +81.81 / +81.81     +20.20 / +20.20     0.00
xeng_top  func    FF     +278.36 / +278.36   +3.38 / +3.38       0.00
xeng_top  shift   SS     +2,702.58 /         +20.20 / +20.20     0.42
                         +2,702.16
xeng_top  shift   FF     +4,088.91 /         +3.38 / +3.38       0.12
                         +4,089.03
flat      func    SS     +31.21 / +31.20     +20.20 / +20.20     0.01
flat      func    FF     +278.36 / +278.50   +3.38 / +3.40       0.14
flat      shift   SS     +2,708.45 /         +20.20 / +20.20     0.35
                         +2,708.10
flat      shift   FF     +4,089.40 /         +3.38 / +3.40       0.20
                         +4,089.60
========= ======= ====== =================== =================== ========

TT is not compared. All 24 figures agree within 0.5 ps, the worst gap being 0.42 ps on the top's
shift setup at SS. The log is ``build/checks/handoff/compare.log``.

The timing views are written from the functional constraints without the
input driver, because the timing model would count its delay into each input
arc. The timing model leaves out path exceptions with ``-through`` or ``-to``,
so the top's model times the constrained crossings and the scan inputs more
tightly than the block does.

Flat timing reads both netlists, links the top, and reads sign-off's SPEF of
the top and the partition's under each instance path. It reads the top's
constraints resolved at the top level first, as sign-off and the hand-off do.
The partition Liberty models only the paths at its ports, and flat timing is
the reference for the paths between the levels. The worst slacks over the
whole flat design of release 1.1 (run f11) and release 1.2 (run f20) are
given in the following table.

====== ====== ====================== ======================
Mode   Corner Release 1.1            Release 1.2
              setup, hold            setup, hold
====== ====== ====================== ======================
func   SS     +31.2 ps, +20.6 ps     +44.2 ps, +41.5 ps
func   TT     +242.3 ps, +14.3 ps    +248.7 ps, +27.8 ps
func   FF     +278.3 ps, +3.3 ps     +296.0 ps, +15.9 ps
shift  SS     +2,704.9 ps, +20.6 ps  +3,640.1 ps, +41.5 ps
shift  FF     +4,088.1 ps, +3.3 ps   +4,520.1 ps, +15.9 ps
====== ====== ====================== ======================

In release 1.2 the worst ``func`` setup path at SS is ``tu_sync`` from the
chip's launch (Section 7.2), 13.0 ps above release 1.1's worst. Apart from
``tu_sync`` the worst ``func`` setup at SS is the partition's accumulate
loop, +105.6 ps. The worst hold path at FF lies inside ``u_corr0``, from
the control's write address to slice 1's accumulator macro.

Paths through the accumulator macros and the corner-turn banks rest on the
kit's typical-only Liberty views with a 10% derate, so their slacks are
estimates. The accumulator macro's view gives 218 ps from clock to output
before the derate.

3 Pins
======

3.1 Top
-------

The top's pins are given by edge and layer in the following table, as the
routed DEF of run t18 holds them. The counts of release 1.1 are those of its
final DEF and abstract LEF (run t10).

============ ===== ============== ============================================
Edge         Layer Pins           Contents
============ ===== ============== ============================================
west         M4    128            every signal port (Section 3.2)
north        none  0              ``u_phy`` stands 1.08 um inside the edge
south        none  0
east         none  0
over the die M9    230            113 ``VDD``, 113 ``VSS`` and 4 ``VDDA`` bump
                                  pins (Section 5.1), against 154, 154 and 4
                                  in release 1.1
============ ===== ============== ============================================

The PHY's serial lanes leave through the PHY's layout, which the chip
provides, and have no pin in the top's views.

3.2 West edge
-------------

The signal pins stand in three groups along the west edge, each beside the
logic or the pins that it serves. The pin script spreads each group evenly
over a span of the edge and puts each pin on the nearest M4 track. The groups
follow one another from south to north, and within a group the ports follow
the order listed, bit 0 first, as in release 1.1. Each pin is an M4 shape on
a track, 0.096 um deep and 0.024 um wide, from x 0 to 0.096 um. The groups
are given in the following table, with coordinates from the die's lower left
corner and the pin centres of the routed DEF (run t18).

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
It stood beside the partition row in release 1.1, but on this die
``u_corr0`` stands 1.97 um from the core's west edge, which leaves no rows
there for the ports' first buffers. The core group lies above it in the
crossing, 2 um above the scan group and 4 um clear of the banks, with ``clk``
in its middle slot (y 132.492 um), from where the clock trunk runs east 1 um
below the PHY keep-out (y 124.72 um). The
APB group lies beside the register block west of the banks. In release 1.1
the groups stood at y 10.620 to 128.748, 145.260 to 169.308 and 178.764 to
257.820 um, with ``clk`` at 157.260 um (run t10).

3.3 Partition
-------------

The partition is placed only inside the top, four times in R0 along the
south edge of the core, with channels of 10.8 um between them and the row
centred in the core. The floorplan scripts place ``u_corr0`` to ``u_corr3``
with their lower left corners at x 4.128, 90.096, 176.064 and 262.032 um and
y 1.08 um, and the routed top of run t18 holds them there, fixed in R0. Its
abstract is 75.168 x 103.14 um and obstructs the whole outline on M1 to M6
and on the threshold-voltage layers, and its pins are those of the routed
partition of run c14 at the same places. Its pins are given in the following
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
(y 103.056 to 103.140 um). The ports and their order along the edge are
release 1.1's. The pins stand in five groups along the north edge, given in
the following table from west to east. The pin script holds each group to a
region of the edge, a fixed share of the die's width, and keeps the order of
every group, single pins included. Inside its region each group stands on
every second M5 track, 0.096 um apart, as the routed DEF and the abstract LEF
of run c14 give them.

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

In release 1.1 the partition was 56.538 x 137.16 um with its pins at x 1.164
to 55.308 um, in the same order. Sign-off's frozen check finds the ports and
their order unchanged against release 1.1's routed DEF at both levels (runs
c14 and t20).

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
the crossing between the PHY and the partitions, 31.5 um tall (32.04 um in
release 1.1, run t10). Over the partitions the top routes on M7 alone, because
the partition's abstract obstructs M1 to M6. M1 holds cell pins and the
supply rails only. The signal wiring of each layer is given in the following
table.

====== ================ ================ ================ ================
Layer  Top, release 1.2 Partition,       Top, release 1.0 Partition,
       (run t20)        release 1.2      (run t10)        release 1.0
                        (run c14)                         (run c8)
====== ================ ================ ================ ================
M2     66,066 um        11,271 um        68,890 um        11,178 um
M3     72,827 um        23,309 um        74,051 um        24,698 um
M4     104,721 um       14,631 um        102,962 um       12,705 um
M5     56,843 um        15,611 um        57,798 um        22,017 um
M6     104,916 um       6,869 um         95,520 um        2,146 um
M7     17,119 um        none             16,319 um        none
total  422,492 um       71,690 um        415,540 um       72,744 um
====== ================ ================ ================ ================

The figures of release 1.2 are those of sign-off's routing check. Release
1.1's ECO top measured 421,879 um in all in sign-off (run t13), and its
partition is release 1.0's. The partition of release 1.2 routes more on M4
and M6 and less on M5, with about the same wire in all, and the top uses
about as much wire as release 1.1's (0.1% more) on a die 25% smaller. The
earlier layout of release 1.2 (run t18) had 417,068 um.

The top's abstract LEF obstructs the whole die, 341.28 x 226.80 um, on M1 to
M9 and on the threshold-voltage layers, as release 1.1's did (run t10). The
chip therefore routes nothing over the block and connects to it only at its
pins. The supply pins lie inside the M9 obstruction, so each is reached from
the bump layer above M9.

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

Release 1.1 had 154 ``VDD`` and 154 ``VSS`` pins on 20 straps of each net
(run t10). The straps keep the phase of the PHY's columns, so the westmost
``VDD`` strap (x 20.224 um) and the eastmost ``VSS`` strap (x 321.024 um)
stand about 18 um from the core's edges, and their bumps serve more area
than the others. The four straps that run into the PHY's ``VDD`` and ``VSS``
columns, at x 154.624 and 173.824 um for ``VDD`` and 167.424 and 186.624 um
for ``VSS``, end at the PHY's south edge, so no core bump stands over the
PHY. ``VDDA`` is the PHY's analog supply. It has no wire but its straps over
the PHY's columns and is not joined to ``VDD``.

The bump grid and the upper mesh are given in the following table, as the
grid scripts build them. They are release 1.1's (run t10) but for the M8
straps, which stood 1.6 um wide every 9.6 um per net and 3.2 um from the
other net's.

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
``VDDA`` bumps                  two on each ``VDDA`` column, one bump row
                                (28.8 um) apart, centred on the PHY
=============================== ===============================================

The drop budgets end at the bumps, and the package and board are outside them.
The bump grid is derived in *Kasai-XENG specification*, Section 9.3, which
also gives the reason that release 1.2 keeps it, and the M8 pitch and width
in Section 9.1. The M8 straps of the two nets stand 1.0 um apart, the
spacing that the kit's LEF requires between M8 wires 1.0 um wide or wider.
The router reports no violation on the top (runs t18 and t20). Sign-off
does not judge that rule (Section 11).

5.2 Power and IR drop
---------------------

Sign-off's power check runs the workload (``test=workload``) in ``func`` at TT.
It takes each bank at the specified 9 mW, 6.0 mW over the 3.0 mW of its
Liberty view, and each accumulator macro at the kit view's own power, 5.86 to
5.87 mW, which is above the specified 5 mW because sign-off takes no negative
addition. Each partition counts at the power of its own run
(*Kasai-XENG specification*, Section 9.2). The power by group of release
1.0, which release 1.1 repeated in total (297.3 mW, run t13), and of release
1.2 is given in the following table.

===================== ============ ============ ============ ============
Group                 Top, 1.0     Partition,   Top, 1.2     Partition,
                      (run t10)    1.0 (run c8) (run t20)    1.2 (run c14)
===================== ============ ============ ============ ============
clock network         1.36 mW      1.69 mW      1.36 mW      1.57 mW
sequential cells      1.62 mW      3.86 mW      1.64 mW      3.82 mW
combinational cells   2.11 mW      2.59 mW      2.30 mW      2.65 mW
partitions            220.15 mW                 219.74 mW
corner-turn banks     71.99 mW                  72.01 mW
PHY                   0.05 mW                   0.05 mW
accumulator macros                 46.89 mW                  46.90 mW
total                 297.29 mW    55.04 mW     297.08 mW    54.93 mW
===================== ============ ============ ============ ============

The partitions are four times the power of their own run, the banks eight
times 9.0 mW and the accumulator macros eight times 5.86 mW. The top's
combinational cells of release 1.2 include the 5,335 hold buffers of the
scan inputs, 0.15 mW, which toggle in ``func`` too. The PHY's Liberty view
gives only the internal power of its digital pins, and sign-off draws that
figure from each of the PHY's supplies.

Sign-off solves each supply net statically, fed with ideal supplies at its M9
pin shapes in the top and at its M6 pin shapes in the partition (38 in release
1.2, 50 in release 1.1). It draws each partition's current at the
partition's centre. The project's analog supply check
(``make check-vdda``) solves ``VDDA`` again at the specified 60 mA, drawn at
the PHY's centre, on the routed top. The worst static drop is given in the
following table. The worst nodes of release 1.0 are given in its own
coordinates, which the new outlines do not keep. In release 1.2 the end
partitions lie farther from one rail's M9 straps than the middle ones
(Section 5.1), so the top's worst node is read for each of the four
partitions. Release 1.1's figures are those of release 1.0 (runs c8, t10 and
f9), which its ECO and release runs repeated.

======================= ====== ================ ================================ ================ ================================= ======
Net and level           Share  Release 1.0      Worst node                       Release 1.2      Worst node                        Run
======================= ====== ================ ================================ ================ ================================= ======
``VDD``, top            2%     1.30%, 9.09 mV   ``u_corr1`` (162.909, 67.857)    1.18%, 8.24 mV   ``u_corr3`` centre                t20
                                                                                                  (299.616, 51.657)
``VSS``, top            2%     1.36%, 9.50 mV   ``u_corr2`` (230.253, 67.473)    1.72%, 12.02 mV  ``u_corr2`` centre                t20
                                                                                                  (213.648, 51.273)
``VDDA``, 60 mA         2%     1.29%, 9.04 mV   ``u_phy`` centre                 1.29%, 9.04 mV   ``u_phy`` centre                  f20
``VDDA``, 46 uW         2%     0.001%, 0.01 mV  ``u_phy`` (196.544, 215.28)      0.001%, 0.01 mV  ``u_phy`` (170.624, 180.72)       t20
``VDD``, partition      1%     0.76%, 5.32 mV   macro of slice 5 (51.26, 85.248) 0.72%, 5.06 mV   clock leaf buffer (11.124, 32.67) c14
``VSS``, partition      1%     0.54%, 3.75 mV   macro of slice 5 (51.26, 84.864) 0.51%, 3.54 mV   clock leaf buffer (63.936, 99.90) c14
======================= ====== ================ ================================ ================ ================================= ======

The top's worst node of each partition is given in the following table for
the first sign-off of release 1.2 with the M8 straps every 9.6 um per net
(run t15), the earlier layout of the top (run t18) and the signed-off one
(run t20).

=========== ============ ============ ============ ============ ============ ============
Partition   ``VDD``, t15 ``VDD``, t18 ``VDD``, t20 ``VSS``, t15 ``VSS``, t18 ``VSS``, t20
=========== ============ ============ ============ ============ ============ ============
``u_corr0`` 1.29%        0.99%        0.99%        2.11%        1.67%        1.67%
``u_corr1`` 1.31%        0.89%        0.89%        1.81%        1.48%        1.48%
``u_corr2`` 0.86%        0.56%        0.56%        2.14%        1.72%        1.72%
``u_corr3`` 1.57%        1.18%        1.18%        1.86%        1.50%        1.50%
=========== ============ ============ ============ ============ ============ ============

The drops of the two levels add, to 2.06% on ``VDD`` and 1.90% on ``VSS`` in
release 1.0 (runs c8 and t10) and to 1.90% and 2.23% in release 1.2 (runs
c14 and t20), against the 3% of each core rail. The bank power is the
specified figure, not a measurement, so the power and the drop are
estimates.

Release 1.3 draws more current at 833 ps and puts M7 straps of their own,
0.544 um wide and 0.806 um apart, every 2.7 um a net over each partition and
its halo, in place of the core's 5.4 um (*Kasai-XENG specification*, Section
15.4). On its top the worst drop is 0.954% on ``VDD`` at ``u_corr3`` and
1.404% on ``VSS`` at ``u_corr0``, at 329.2 mW (run t24), and the
partition's own is 0.807% and 0.745% at 62.0 mW (run c19), which add to
1.76% and 2.15%. The worst node in each partition of the top is given in
the following table (run t24).

=========== ======== ========
Partition   ``VDD``  ``VSS``
=========== ======== ========
``u_corr0`` 0.601%   1.404%
``u_corr1`` 0.936%   1.005%
``u_corr2`` 0.503%   1.384%
``u_corr3`` 0.954%   1.056%
=========== ======== ========

``VDDA`` drops 1.29% (9.04 mV) at 60 mA on release 1.3's top, as in release
1.2 (run f24).

The four ``VDDA`` bumps stand one bump row (28.8 um) apart, centred on the
PHY. With the bumps a quarter of the PHY's height from its ends, as on the
routed top of commit 3e1c88a (the straps and bumps of run t8), the same
check gave 3.44% at 60 mA, over the 2% share. With one bump of four it reads
4.95% and fails (sign-off's fault ``vdda_one_bump``, run t10).

6 Clocks
========

6.1 Insertion delay and skew
----------------------------

The chip balances every block to 595 ps of insertion delay at SS. Inside the
top each register and macro clock pin is reached from the ``clk`` port within
that figure, counted flat through the partitions, with at most 100 ps of skew
(*Kasai-XENG specification*, Section 6.1). The flat timing check measures both
over every clock sink of the routed design (13,580 in release 1.0, 13,591 in
release 1.2), with the derates of the mode. Its figures are given in the
following table for release 1.0 (run f9), release 1.2 (run f20) and release
1.3 (run f24).

====== ========================== ========================== ==========================
Corner Release 1.0: earliest,     Release 1.2: earliest,     Release 1.3: earliest,
       latest, skew               latest, skew               latest, skew
====== ========================== ========================== ==========================
SS     475.7, 551.7, 76.0 ps      459.3, 522.0, 62.7 ps      496.4, 544.7, 48.3 ps
TT     351.7, 399.9, 48.2 ps      334.0, 387.1, 53.2 ps      358.9, 409.8, 50.9 ps
FF     283.5, 315.5, 31.9 ps      253.8, 313.0, 59.2 ps      277.3, 339.6, 62.3 ps
====== ========================== ========================== ==========================

The limits of 595 ps and 100 ps apply at SS, where the chip could add up to
43.3 ps ahead of the ``clk`` port in release 1.0, 73.2 ps in release 1.2 and
50.3 ps in release 1.3.
Release 1.1 measured 551.8 ps and 76.1 ps there, 399.9 ps and 48.2 ps at TT
and 316.7 ps and 32.9 ps at FF (run f11). The TT and FF rows serve the chip's
balancing at those corners, where the chip's tree is faster too. In release
1.0 the latest sink was the clock pin of a corner-turn bank of ``u_set1`` at
every corner. In release 1.2 each bank's clock pin is fed through a feed
buffer beside an upper net of the tree and delay stages beside the pin, so
that it arrives with the registers around it (*Kasai-XENG specification*,
Section 6.1). Bank 3 of ``u_set1`` is then the earliest sink at SS and TT
and a flop of ``u_corr0`` at FF, and the latest at every corner is a
register of the framer. The partition's tree is unchanged in insertion
(*Kasai-XENG specification*, Section 6.1).

The port budgets count from the mean clock arrival at the registers of their
level. Sign-off measured that arrival at each corner, as given in the
following table.

============ ======== ========================== ========================== ========
Level        Clock    Release 1.0, SS, TT, FF    Release 1.2, SS, TT, FF    Runs
============ ======== ========================== ========================== ========
top          ``clk``  472.0, 348.9, 281.1 ps     461.2, 340.3, 273.4 ps     t10, t20
top          ``pclk`` 39.3, 28.4, 23.1 ps        45.4, 32.5, 25.9 ps        t10, t20
partition    ``clk``  178.8, 129.5, 102.7 ps     173.3, 125.4, 99.0 ps      c8, c14
============ ======== ========================== ========================== ========

Release 1.1 kept release 1.0's tree at both levels. Sign-off records a clock
skew of 39.6 ps for the top and 17.5 ps for the partition of release 1.2
(runs t20 and c14).

``pclk`` is a separate 100 MHz clock, asynchronous to ``clk``, and needs no
balancing beyond its APB budgets. In ``shift`` both clocks run at 10 ns.

6.2 PHY clock-pin lead
----------------------

The PHY adds a fixed 240 ps after its clock pin, and its internal clock must
land within 100 ps of the registers facing it. The lead of those registers
over the PHY's clock pin must therefore lie between 140 and 340 ps at every
corner (*Kasai-XENG specification*, Section 6.2). The PHY's clock pin is
tapped early from the top's trunk for this purpose. From release 1.2 the
layout sets the lead on the two binding margins, the latest facing register's
lead under 340 ps at SS and the earliest one's over 140 ps at FF, and no
longer aims the mean lead at the window's centre. It adds delay stages, each
the ``BUFx2`` of the R, L or SL flavour that leaves the smaller margin
highest, while that raises the smaller margin. Both margins are read from
late arrivals, as the window is judged, the fast one at the fast corner
alone. The flat timing check measures the lead of every register facing the
PHY (132 in release 1.0), as given in the following table.

====== ============= ================= ================== ============= ================= ==================
Corner PHY clock pin Lead              Margin             PHY clock pin Lead              Margin
       1.0 (f9)      1.0 (f9)          1.0 (f9)           1.2 (f20)     1.2 (f20)         1.2 (f20)
====== ============= ================= ================== ============= ================= ==================
SS     207.1 ps      289.6 to 319.5 ps 20.5 ps to the top 196.9 ps      284.0 to 308.4 ps 31.6 ps to the top
TT     149.6 ps      219.4 to 236.8 ps 79.4 ps to the     136.2 ps      220.9 to 240.6 ps 80.9 ps to the
                                       bottom                                             bottom
FF     118.4 ps      181.0 to 193.4 ps 41.0 ps to the     103.8 ps      185.4 to 202.1 ps 45.4 ps to the
                                       bottom                                             bottom
====== ============= ================= ================== ============= ================= ==================

Release 1.1 kept release 1.0's tree and measured 289 to 319 ps at SS and 181
to 193 ps at FF (run f11). With the same spread, equal margins would leave
about 33 ps on each side (*Kasai-XENG specification*, Section 6.2). Release
1.2's clock step set the lead with one delay stage, reading the late
arrivals at the fast corner, and estimated 40.8 ps of margin under the top
at SS and 43.7 ps over the bottom at FF on placement parasitics (run t20).
Routing left 31.6 ps and 45.4 ps (run f20). Both margins are larger than
release 1.1's 20.9 ps and 40.9 ps, and at SS the lead lies nearer the
window's middle (Section 11). Release 1.3 balances the lead again on late
arrivals. Its PHY clock pin is reached at 247.4, 170.3 and 128.4 ps at SS,
TT and FF, and its facing registers lead by 256.6 to 291.9 ps at SS, 214.5
to 239.5 ps at TT and 191.3 to 211.2 ps at FF, with 48.1 ps under the top of
the window at SS and 51.3 ps over its bottom at FF (run f24). This balance
is internal to the top and needs nothing from the chip. The layout sets the
lead on placement parasitics, so the routed margins are what the check
measures, and the check must pass again after each rebuild of the top's
tree.

7 Port budgets
==============

7.1 Top
-------

An input delay is the time taken outside the top after the launching edge, and
an output delay the time needed outside before the capturing edge. Both count
from the mean clock arrival at the top's registers (Section 6.1). Each input
is driven by a ``BUFx4_ASAP7_75t_R`` and each output loads 10 fF. The budgets
of the top's ports are given in the following table, as sign-off checked them
(run t10). Releases 1.2 and 1.3 keep them, and the bound of ``rst_n``, one
``clk`` period, is 833 ps in release 1.3.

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

The worst slacks at the top's ports in the sign-off of release 1.0 (run t10)
and release 1.2 (run t20) are given in the following table.

=============================================== ========== ============ ============
Path                                            Mode,      Release 1.0  Release 1.2
                                                corner
=============================================== ========== ============ ============
``u_apb`` to an APB output, output setup        func, SS   +5,249.7 ps  +5,241.0 ps
``u_apb`` to an APB output, output hold         func, FF   +57.5 ps     +54.2 ps
``rst_n`` to the core reset synchronizer,       func, SS   +923.1 ps    +905.0 ps
recovery
``scan_en`` to a partition's ``scan_en`` pin,   shift, SS  +2,702.2 ps  +3,637.7 ps
setup
``u_corr3`` to a ``scan_out`` port, output      shift, SS  +4,311.1 ps  +4,518.7 ps
setup
=============================================== ========== ============ ============

The worst APB outputs are ``apb_pready`` for setup and ``apb_prdata[0]`` for
hold in release 1.0, and ``apb_pready`` and ``apb_prdata[2]`` in release
1.2. The worst partition ``scan_en`` pin is that of ``u_corr0`` in release
1.0 and of ``u_corr3`` in release 1.2, 0.2 ps below ``u_corr2``'s. The
worst ``scan_out`` port fed by a partition is ``scan_out[13]`` in release
1.0 and ``scan_out[14]`` in release 1.2. In release 1.2 ``scan_out[18]``,
the end of a top chain, has less, +4,513.6 ps (run t20).

7.2 Sync pulse
--------------

``tu_sync`` must be launched by a ``clk`` register on the chip's balanced
tree, which reaches it 595 ps after the clock source at SS, and must reach the
port between 0 and 470 ps after that launch edge. The top's constraints count
the budget from the top's mean clock arrival, as for all ports. The
project's flat timing check times it again from the chip's launch, at 595 ps
at SS and at 282 ps at FF (*Kasai-XENG specification*, Section 7.2). Its
slacks in release 1.0 (run f9), release 1.2 (run f20) and release 1.3 (run
f24) are given in the following table, and release 1.1's were +59.9 and
+255.5 ps at SS and +313.1 and +49.9 ps at FF (run f11).

====== ================== ===================== ===================== =====================
Corner Launch             Release 1.0           Release 1.2           Release 1.3
                          setup, hold           setup, hold           setup, hold
====== ================== ===================== ===================== =====================
SS     595 ps             +59.5 ps, +255.9 ps   +44.2 ps, +272.4 ps   +28.7 ps, +198.0 ps
TT     top's mean arrival +246.8 ps, +55.3 ps   +248.7 ps, +59.1 ps   +172.0 ps, +33.1 ps
FF     282 ps             +312.9 ps, +50.0 ps   +309.1 ps, +59.5 ps   +248.6 ps, +18.0 ps
====== ================== ===================== ===================== =====================

The launch at 282 ps lies below the top's tree of release 1.2 scaled the same
way, 289.3 ps (run f20), and below that of release 1.3, 302.9 ps (run f24).
In release 1.2 the path from ``tu_sync`` carries one
hold buffer of the top's clock step, and its setup at SS is the worst of the
flat design (Section 11).

The FF launch assumes that the chip's tree scales between corners like the
top's, and a chip tree that is relatively faster at FF is not covered. A
launch from an unbalanced point of the tree breaks this budget.

At 833 ps the window between setup from the launch at SS and hold from the
launch at FF is narrow, and release 1.2's path misses setup from the chip's
launch by 63.8 ps (run f22). Release 1.3 stands the capture register
``u_framer.sync_pulse`` beside the ``tu_sync`` pin and sizes SLVT delay
cells to the window's middle, and its layout times ``tu_sync`` from the
chip's launch, 595 ps late and 282 ps early, so that setup and hold repair
aim at the same window (*Kasai-XENG specification*, Section 15.3). Sign-off
still counts the 470 ps budget from the top's mean arrival. The flat check
gives +28.7 ps of setup at SS and +18.0 ps of hold at FF (run f24), after
the routed ECO stage has set the thresholds of the path's cells on the
extracted wires. The chip's launch must therefore
come no later than 595 ps at SS and no earlier than 282 ps at FF (Section
13.1).

7.3 Partition
-------------

All four placements of the partition share one budget set. Every partition
port is registered next to its pin, and so is the top's end of it. The top's
side gets 60% of the period and the partition keeps the rest less the 30 ps of
uncertainty, 500 ps and 303 ps at 833 ps. The minimum delays are 0, because
both levels balance the clock to the same insertion (*Kasai-XENG
specification*, Section 7.3). Each input is driven by a ``BUFx4_ASAP7_75t_R``
of the top and each output loads 4 fF. The budgets of release 1.3 are given in
the following table, as sign-off checked them (run c19). Releases 1.0 to 1.2
had 565 ps and 346 ps at 941 ps (run c8). The hand-off carries the same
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
final check of each boundary path (Section 2). In release 1.0's partition
sign-off the worst output setup slack in ``func`` is +133.8 ps at SS on
``scan_out[1]`` and the worst output hold slack +55.9 ps at FF on
``dmp_valid`` (run c8). In ``shift`` the worst setup path at SS runs from
``scan_en`` to a clock-gate test enable, with +3,145.4 ps (run c8). In
release 1.2's partition sign-off (run c14) the worst output setup slack in
``func`` is +131.6 ps at SS on ``scan_out[1]``, the worst output hold slack
+54.6 ps at FF on ``dmp_data[29]``, and the worst ``shift`` setup path at SS
runs from ``scan_en`` to a clock-gate test enable with +3,375.4 ps.

8 Resets
========

Each clock domain has an active-low reset, asserted asynchronously and
released through a synchronizer on that domain's clock. The two resets are
independent and may be asserted at any time and in either order. Their
behaviour is specified in *Kasai-XENG interface*, Section 7, and summarized in
the following table.

========= =========== ================================ =========================================
Domain    Reset       Release                          While asserted
========= =========== ================================ =========================================
``clk``   ``rst_n``   two ``clk`` flops, and a third   Every core state returns to reset. Both
                      for the receive capture and the  corner-turn sets are free, the counters
                      partitions, so that all four     are 0 and the sequence check restarts,
                      partitions leave reset in one    and each partition clears both
                      cycle                            accumulator sets in 72 cycles after
                                                       release. Receive words are ignored,
                                                       ``tx_valid`` falls within three ``clk``
                                                       edges and the frame in progress is
                                                       never resumed.
``pclk``  ``presetn`` two ``pclk`` flops               ``apb_pready`` is low, so the port takes
                                                       no transfer. CTRL returns to its reset
                                                       value, with ``rx_enable`` at 1, STATION
                                                       reads 0, and a snapshot or STATION
                                                       request in flight is withdrawn.
========= =========== ================================ =========================================

A reset of one domain alone leaves the other running. While ``rst_n`` alone is
low, the ``pclk`` registers keep their values and the APB port still answers.
``STATE.core_in_reset`` reads 1 in a read that ends from the fourth ``pclk``
edge after ``rst_n`` falls up to the fifth edge after it rises, and
``presetn`` does not change it (*Kasai-XENG interface*, Section 6.2). While it
is 1, each access to a ``clk``-domain register ends at once with
``apb_pslverr`` and read data 0. An access that ends within three ``pclk``
edges of ``rst_n`` falling may still complete with data from before the
reset. Edge 1 is the first rising edge of
``clk`` at which ``rst_n`` is high, and a receive word that the PHY launches
at edge 3 or later is received normally. While ``presetn`` alone is low, data
keeps flowing through the core, which sees the change only through
``rx_enable``. A transfer whose setup phase falls in the first cycle after
``presetn`` rises is held with wait states and then completes normally.

``rst_n`` and ``presetn`` reach only their reset synchronizers and the
``scan_mode`` bypass. Each is bounded to one period of the clock that it
resets, with no hold or removal check, and the recovery slack of ``rst_n`` is
+923.1 ps at SS in release 1.0 (run t10) and +905.0 ps in release 1.2 (run
t20). With ``scan_mode`` high the synchronizers are
bypassed, so ``rst_n`` and ``presetn`` reach registers directly, 433 in
release 1.0 and 454 in release 1.1 (run
t13), and must be held high for the whole of a scan pattern. Sign-off's crossings check lists
them as a crossing of ``shift`` with that reason.

The reset runs of the testbench (``test=core_reset``, ``test=apb_reset`` and
``test=scan_reset``) pass on the RTL and on the synthesized and final
netlists, from four start states each (runs c8 and t10). The project's reset
check finds no unknown control output after reset in either domain (run f9).

9 Station number
================

Release 1.1 gives the block a station number, which software writes to
STATION and which every transmit header carries. The register is given in
the following table. Its function, and every race with the resets, is
specified in *Kasai-XENG interface*, Section 6.3.

====== ========= ==== ========== ====== ==========================================
Offset Name      Type Reset      Domain Description
====== ========= ==== ========== ====== ==========================================
0x040  STATION   RW   0x00000000 pclk   bits 6:0 station number, other bits read 0
                                        and ignore writes
====== ========= ==== ========== ====== ==========================================

The core keeps a copy of the number with a valid flag, and each transmit
header carries the copy in bits 23:17 and the flag in bit 24
(*Kasai-XENG interface*, Section 4.4). The flag is 1 when bits 23:17 hold a
number that the core received from STATION. It is 0 from power-on until the
first write reaches the core, and after each core reset until the block has
sent the number to the core again. A receiver uses bits 23:17 only where bit
24 is 1.

Software writes STATION once after ``presetn``. The number is kept through
every core reset. Each core reset clears the core's copy and its flag, and
the block sends the number again by itself once the core is out of reset,
so software does nothing after ``rst_n``. After an APB reset STATION reads 0
and nothing is sent until software writes it again. Until that write the
headers carry the last number that the core received, with the flag at 1,
and a core reset in that time leaves the flag at 0 in every header.

A write while the core is out of reset ends once the core has the number,
and every header whose ``tx_sop`` rises after the write's last APB cycle
carries it. The wait states of STATION accesses are given in the following
table. No STATION access ends with ``apb_pslverr``.

=================================================== ===========================
Access                                              Wait states
=================================================== ===========================
read                                                none
write, core out of reset, no send in progress       exactly 5
write that starts while the resend after a core     at most 11
reset is in progress
write while ``STATE.core_in_reset`` is 1            none, and the resend
                                                    carries the number
write in progress when the core reset is seen       ends OKAY at that edge,
                                                    and the resend carries
                                                    the number
write whose setup phase is in the first cycle       held until the APB logic
after ``presetn`` rises                             leaves reset, then as
                                                    above
=================================================== ===========================

No register shows the valid flag. The end of a write while the core is out
of reset tells software that the core has the number. A write that ends
during a core reset does not, and its number reaches the headers by the
resend. Section 11 lists this.

10 Scan
=======

Scan is full. Every flop but the nine of the reset synchronizers is an ASAP7
``SDFH`` scan flop with a QN output only. Each chain has one clock, and its
order comes with the netlist. Release 1.2 stitches every chain afresh by
location after the first global placement of each level. The chains are
given in the following table, with release 1.1's top chains for comparison.

============ ======== ============================================ ============== =========
Chains       Clock    Flops                                        Polarity       Source
============ ======== ============================================ ============== =========
0 to 15      ``clk``  chain ``4p + k`` is chain ``k`` of           even chains    commit
                      ``u_corr<p>``, 645 flops for even ``k`` and  invert, odd    698eb0b
                      646 for odd ``k``                            chains do not
16 to 18     ``clk``  the top's ``clk`` flops, 1,064, 1,061 and    16 does not    run f20
                      1,061 (1,062, 1,066 and 1,058 in release     invert, 17 and
                      1.1)                                         18 invert
19           ``pclk`` all 65 ``pclk`` flops of the top             inverts        run f20
============ ======== ============================================ ============== =========

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The chains held
13,579 flops in release 1.1 and 13,547 in release 1.0, at most 1,500 in each,
and the nine synchronizer flops of the flat design's 13,588 (13,556 in release
1.0) have no scan twin (runs t13 and f9). The partition's chains of release
1.2 hold release 1.1's 2,582 flops, split by count, so their lengths do not
depend on the macro arrangement. The partition's floorplan check passes its
scan targets on the routed database (run c14). Each synchronizer pair stands
as two adjacent
flops inside its chain. Shift mode holds ``scan_mode`` at 1 and times
``scan_en`` from the port with a budget of 4.5 ns, and both clocks run at
10 ns. In release 1.0 shift timing was met flat with +2,708.1 ps of setup at SS
and +3.4 ps of hold at FF (run f9). ``scan_en`` alone had setup and hold
slacks of +2,708.1 ps and +75.7 ps at SS and +4,089.6 ps and +21.8 ps at FF,
its worst setup endpoints being clock-gate test enables in ``u_corr0`` (run
f9). The project's scan-shift check shifts a pattern through all 20 chains of
the routed top and finds each ``scan_out`` known after exactly its chain
length, with no wrong bit. It passed on the layouts of release 1.0 (run f9)
and release 1.1 (run f11), and it passes on the layouts of release 1.2 (run
f20), where shift timing is met flat with +3,640.1 ps of setup and +41.5 ps of
hold at SS and +4,520.1 ps and +15.9 ps at FF, and ``scan_en`` alone has hold
slacks of +96.8 ps at SS and +36.3 ps at FF. The top of release 1.2 keeps
40 ps of hold at FF on every scan input through a ``BUFx2`` in front of its
``SI`` pin where needed, 5,335 such buffers in run t20
(*Kasai-XENG specification*, Section 10). Release 1.3 sets that margin by
region of the die, 40 ps in the crossing, the bank band and the partition
row and 25 ps in the west end, which puts 4,608 such buffers in (run t24),
and an ECO stage after routing buffers any scan input left under 6 ps
(*Kasai-XENG specification*, Section 15.5). On release 1.3's layouts the
scan-shift check passes, and shift timing is met flat with +3,291.8 ps of
setup and +43.0 ps of hold at SS and +4,325.0 ps and +16.8 ps at FF, and
``scan_en`` alone has hold slacks of +145.9 ps at SS and +63.2 ps at FF (run
f24). The hand-off holds no test patterns.

11 Known weaknesses
===================

The weaknesses known in this release are listed in the following table.

=================================================== ====================== ==========
Weakness                                            Figure                 Run
=================================================== ====================== ==========
Both macro types have the kit's typical-only        setup +105.6 ps in the c14, t20,
timing views with a 10% derate, so the slacks       partition, +145.0 ps   f20
through them are estimates.                         in the top, +44.2 ps
                                                    flat
The top's hold repair keeps a setup margin of 75 ps one hold buffer on     t20, f20
in the top's own constraints. ``tu_sync`` binds     ``tu_sync``, +44.2 ps
only from the chip's launch, which those            flat (+31.2 in 1.1)
constraints do not hold, and carries one hold
buffer.
Hold margins at FF are small. Release 1.2 repairs   +15.9 ps in the        c14, t20,
hold with 20 ps in hand at both levels and keeps    partition, +17.3 ps in f20
40 ps on the top's scan inputs, since routing took  the top, +15.9 ps flat
up to 19 ps from the shift paths after global
route.
The top's 5,335 scan-input hold buffers add cells   5,335 buffers,         t20
and area and toggle in ``func`` too. Sign-off       counted in 297.08 mW
counts their power.
Sign-off does not judge the spacing rule of wide    0 router violations    t18, t20
M8 wires, so only the router's report shows that
the supply straps keep it (Section 5.1).
Sign-off's IR check draws each partition's current  1.18% ``VDD``,         t20, c14
at the partition's centre, so the top's drop        1.72% ``VSS``, summed
inside a partition is that of one central load.     with the partition's
                                                    1.90% and 2.23%
The layout sets the PHY clock-pin lead on           31.6 ps to the top of  t20, f20
placement parasitics, on its two binding margins,   the window at SS (20.5
and routing moves the lead from that estimate       in release 1.0),
(Section 6.2).                                      45.4 ps to the bottom
                                                    at FF, against 40.8
                                                    and 43.7 ps estimated
Hold on ``tu_sync`` at FF is checked against a      hold +59.5 ps at FF    f20
launch at 282 ps, the chip's 595 ps scaled like
the top's fastest branch. A chip tree that is
relatively faster at FF is not covered.
The accumulator macro's kit view draws 5.86 to      54.93 mW a             c14, t20
5.87 mW on the workload, above the specified 5 mW.  partition, 297.08 mW
The bank power is the specified 9 mW over its       top
view, and no macro has a view at SS or FF.
Sign-off solves ``VDDA`` at the PHY view's 46 uW.   1.29% at 60 mA         f20
The drop at 60 mA is measured only by the
project's own check (Section 5.2).
The four-edge bound from bank read to partition     equivalence of the     c14, t20
input register is held by an RTL assertion in       netlists with the RTL
every run. On the netlists it rests on their
proved equivalence with the RTL, because the
bench's port checks do not see one extra cycle on
that path.
Some mutants survive within the bars, each on       partition 29 of 30     c14, t20
logic that is redundant or whose effect falls in    and 18 of 20, top 29
reset. At the top the round bit of the merge's      of 30 and 19 of 20
header queue is redundant with the queue index.     caught
In ``shift`` ``rst_n`` and ``presetn`` bypass the   433 registers in 1.0   t10,
reset synchronizers. Sign-off lists that crossing   and 454 in 1.1         t13
with the tester's promise to hold both high, and
does not verify it (Section 8).
The westmost ``VDD`` strap and the eastmost ``VSS`` worst ``VDD`` node in  t20
strap on M9 stand about 18 um from the core's       ``u_corr3`` (1.18%),
edges, so the end partitions lie farther from one   worst ``VSS`` node in
rail's bumps (Section 5.1). The top's worst node    ``u_corr2`` (1.72%)
is read for all four partitions.
The partition's middle macros stand stacked, on     loop +93.0 ps against  c12, c14
the accumulate loop's slack at global route.        +35.3 ps at global
Earlier comparisons with ideal clocks only had put  route, +105.6 ps
the two arrangements in either order, and the       routed
outward one was never routed
(*Kasai-XENG specification*, Section 8.2).
No register shows the valid flag of the core's      none                   none
copy of STATION. After ``presetn`` STATION reads 0
while the headers carry the last number with flag
1 (Section 9).
The hand-off timing check compares SS and FF only,  24 figures within      f12, f20
not TT.                                             0.5 ps in releases 1.1
                                                    and 1.2
At 833 ps ``tu_sync`` has a window of about 57 ps   +28.7 ps setup at SS,  f24
of delay at SS between setup from the chip's        +18.0 ps hold at FF
launch at SS and hold from its launch at FF. The
layout balances it on placement parasitics,
routing moves it by about 12 ps against setup, and
a routed ECO stage restores it by threshold
changes alone (Section 7.2).
The PHY's parallel side at 1.2 GHz rests on the     none                   none
windows of its data sheet, which gives no maximum
clock, and is not yet confirmed (Section 13.3).
The PHY's paths keep far less setup slack at SS     +125.1 ps transmit,    t24
than the plan estimated, about 190 ps on transmit   +142.3 ps receive
and 340 ps on receive at 833 ps.
The drops of the two levels add to 2.15% of the 3%  1.76% ``VDD``,         c19, t24
on ``VSS`` in release 1.3, with the top's M7 straps 2.15% ``VSS``
over the partitions set on an estimate made before
routing.
Sign-off's equivalence check of the partition's     192 of 8,948 compare   c22, f28
final netlist settles some of the multiplier's      points; the own proof
compare points by random cycles. The project's      holds all
own proof of that netlist holds them all.
No scan flop stood in the partition row of release  40 ps kept, no scan    t24
1.2, so the row's shift-hold loss after routing     input there
was never measured.
=================================================== ====================== ==========

12 What the chip provides
=========================

The chip must provide the following:

* ``clk`` at 833 ps through its balanced tree, with any difference to
  595 ps at SS added ahead of the port, and ``pclk`` at 100 MHz.
* ``tu_sync`` from a register on the balanced ``clk`` tree, within 470 ps,
  launched no later than 595 ps at SS and no earlier than 282 ps at FF.
* The analog team's confirmation that the PHY's parallel side runs at
  1.2 GHz with the windows of its data sheet (Section 13.3).
* An APB requester that meets the 4.5 ns budgets.
* ``rst_n`` and ``presetn``, which may be asserted at any time and are
  synchronized inside the top.
* Core ``VDD`` and ``VSS`` bumps on each of their pins, 113 of each
  (Section 5.1), and a separate 0.7 V ``VDDA`` supply of at least 60 mA on
  its four bumps.
* The PHY's layout, its serial lanes and their package connections, which are
  not part of these views.
* No wire over the block on M1 to M9.
* Scan access to the 20 chains at 10 ns, with ``scan_en`` and the chain
  inputs within their 4.5 ns budgets and ``rst_n`` and ``presetn`` held high
  for the whole of each pattern.

13 The 1.2 GHz grade
====================

13.1 Budgets
------------

Release 1.3 runs ``clk`` at 833 ps. Budgets that are stated as a share of
the period keep their share, so their values in ps change with it. The
budgets are given in the following table against release 1.2's.

=================================== ================= =================
Budget                              Release 1.2,      Release 1.3,
                                    941 ps            833 ps
=================================== ================= =================
partition ports, top's side (60%)   565 ps            500 ps
partition ports, partition's side   346 ps            303 ps
``tu_sync``, outside the top        470 ps            470 ps
``tu_sync`` launch, SS              595 ps            595 ps
``tu_sync`` launch, FF              282 ps            282 ps
``clk`` and ``pclk`` crossings      941 ps            833 ps
``rst_n`` to its synchronizer       941 ps            833 ps
APB ports                           4.5 ns            4.5 ns
scan ports and ``scan_en``, shift   4.5 ns            4.5 ns
=================================== ================= =================

The partition's ports give the top's side 60% of the period and the
partition the rest less 30 ps of uncertainty (Section 7.3). ``tu_sync`` keeps
its budget of 470 ps from the chip's launch, which the chip's tree makes at
595 ps at SS and, scaled like the top's own tree, at 282 ps at FF. At 833 ps
the path inside the top fits a window of about 57 ps of delay at SS between
setup from the launch at SS and hold from the launch at FF, so the chip's
launch must come no later than 595 ps at SS and no earlier than 282 ps at FF
(Section 7.2). Sign-off's constraints count
the budget from the top's mean arrival, as for every port, and the layout's
and the flat check's time it from the chip's launch (*Kasai-XENG
specification*, Section 15.3).

13.2 Views at 833 ps
--------------------

The partition's abstract is built again from its layout at 833 ps (run c19).
Its LEF keeps release 1.2's outline and pins, and its Liberty views at SS, TT
and FF, each written in a session of its own, time the ports with the budgets
of Section 13.1 and state the accumulate loop as a minimum period at the clock
pin. Release 1.2's views state the loop of release 1.2's layout, whose
minimum period the top misses by 6.8 ps at SS at 833 ps (run t22), so the
views of the two releases must not be mixed. The top meets the minimum
period of release 1.3's views with +16.8 ps at SS (run t24).

The hand-off of release 1.3 holds the views of Section 2, written from the
layouts of release 1.3 at 833 ps: the top's GDS, abstract and Liberty, the
partition's GDS and abstract, the netlists, sign-off's SPEF, the plain SDC
of each level, mode and corner with ``clk`` at 833 ps, and the partition's
budget table with 500 ps and 303 ps. The GDS of both levels pass DRC and
LVS, and the netlists pass equivalence (runs c19 and t24). Timed from the
hand-off folder alone, all 24 figures agree with sign-off's: each level's
to 0.01 ps and the flat design's within 0.04 ps (run f24).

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
rests on the data sheet alone. On release 1.3's top, transmit setup into
the PHY has +125.1 ps and receive setup +142.3 ps at SS, and receive setup
+225.4 ps at FF (run t24).

13.4 Release 1.2
----------------

Release 1.2 stays the 1.0625 GHz part, at 941 ps, and its views stay those
of its release run (runs c16, t21 and f21). ``make release-1.2`` builds it
again from commit a432df4 and checks its layouts against the release run's
checksums. Its routed DEFs are the start of sign-off's frozen check of
release 1.3, which keeps the ports, pin shapes and outlines of both levels.
A chip that takes release 1.3 in place of release 1.2 needs no change of
floorplan, pins, bumps or supplies, only the budgets of Section 13.1 and the
views of Section 13.2.

13.5 What a chip team takes for the 1.2 GHz part
------------------------------------------------

Release 1.3 is the release run's build of commit 08a0f15 (runs c22, t27
and f27, ``runs/c22-t27-release-1.3-run.rst``); ``make release-1.3`` builds
it again and checks it against that run's checksums, and ``make handoff``
gathers its views (Section 2). The figures that the chip's integration
rests on are given in the following table. Each equals in the release run
the figure of the run that first made it.

=================================== ========================================= ============
Item                                Value                                     Runs
=================================== ========================================= ============
core period                         ``clk`` at 833 ps (1.2 GHz); ``pclk``     c19, t24;
                                    at 10 ns, asynchronous                    c22, t27
PHY receive window at the clock     data valid 560 ps after the clock pin,    t24; t27
pin, from the data sheet            changing no earlier than 300 ps; receive
                                    setup +142.3 ps at SS, +225.4 ps at FF
PHY transmit window                 setup 200 ps and hold 60 ps at the        t24; t27
                                    clock pin; transmit setup +125.1 ps at SS
PHY clock-pin lead over its         140 to 340 ps at every corner; 256.6 to   f24; f27
registers                           291.9 ps SS, 214.5 to 239.5 ps TT, 191.3
                                    to 211.2 ps FF
``tu_sync`` launch window           the chip's launch no later than 595 ps    f24; f27
                                    at SS and no earlier than 282 ps at FF,
                                    470 ps budget outside the top; +28.7 ps
                                    of setup at SS and +18.0 ps of hold at FF
                                    inside that window
insertion delay target              at most 595 ps; 544.7 ps SS, 409.8 ps     f24; f27
                                    TT, 339.6 ps FF; skew 48.3, 50.9 and
                                    62.3 ps
power on the workload, TT           top with its four partitions 329.2 mW,    c19, t24;
                                    each partition 62.0 mW                    c22, t27
static IR drop, core rails          partition 0.81% ``VDD``, 0.75% ``VSS``;   c19, t24;
                                    top 0.95% ``VDD``, 1.40% ``VSS``; summed  c22, t27
                                    1.76% and 2.15% of 3%
static IR drop, ``VDDA`` at 60 mA   1.29% (9.04 mV) of 2%                     f24; f27
hold margin at FF                   partition +18.0 ps, top +16.8 ps, flat    c19, t24,
                                    +16.8 ps                                  f24; c22,
                                                                              t27, f27
=================================== ========================================= ============

The PHY's parallel side at 1.2 GHz stays a condition for the analog team
(Section 13.3), and the ``tu_sync`` window is narrow (Section 13.1): the
chip's tree must launch ``tu_sync`` within it at both corners.

14 Spare cells and metal-only changes
=====================================

14.1 What release 1.4 carries
-----------------------------

Release 1.4 is release 1.3 with spare cells in the base layers of both
levels (*Kasai-XENG specification*, Section 16). Outlines, ports, pins,
supplies, bumps, budgets and every target of Section 13 stand: a chip that
takes release 1.4 in place of release 1.3 changes nothing but the views it
reads. The spares and their scan links are in the views: the partition's
LEF is release 1.3's, its Liberty differs from release 1.3's in a few pin
capacitances, and the top's views are built again from its final layout.

The spare list of each level is a generated file of the hand-off folder
(``xeng_corr/xeng_corr_spares.csv``, ``xeng_top/xeng_top_spares.csv``),
also committed under ``doc/spares``. Each line gives one spare or tie cell:
its instance, cell, threshold, the centre of its place in um, its region and
cluster, and for a spare flop its clock leaf, its scan chain and its
clock's trace from the leaf to the port through buffers alone. The partition
has 7 clusters and the top 13, and each partition instance of the top holds
the partition's 7.

14.2 What a metal-only change needs
-----------------------------------

A chip team that asks for a change in metal alone, or makes one, needs the
following:

* the released layout of the level, rebuilt from its release commit
  (``make release-1.4``, commit bcd4efe, release run c25, t30 and f30) with
  the release's checksums, as the
  start of the change and of sign-off's frozen check, which then keeps the
  base layers (the same cells in the same places, fill included), ports,
  pins and outline;
* the spare list, to take the nearest cluster's cells by name: a tie's net
  is cut from the input that the change takes, and no other input loses
  its tie; a cluster's scan flop is already clocked from an ungated leaf,
  balanced with it and stitched into a chain, and its D is the only input
  to free;
* the route of the changed nets alone, with every other net, the clock
  nets first, held as special wiring, and the changed nets' wiring spliced
  into the released layout, since the router moves neighbouring wires and
  clock trunks even when they are marked fixed;
* the clock arrival at every register compared with the released layout's
  (``make corr-clock-compare``, ``make top-clock-compare``), the
  PHY-facing and ``tu_sync`` capture registers above all, since with the
  base layers frozen no threshold swap or delay cell is left to repair a
  shift;
* the level's sign-off and the flat checks again, with the function's new
  netlist as the equivalence reference.

14.3 Clock of the spare flops
-----------------------------

In the partition's dump and adder regions and at the top's east end every
nearby leaf is gated, so the spare flops there hang on the nearest ungated
leaf: ``spare_dump_0`` and ``spare_adders_0`` 3 um from that leaf's
nearest flop but about 50 um from its driver, and at the top
``spare_set1_0``, ``spare_merge_1`` and ``spare_crossing_1`` about 30 um
from their leaves' nearest flops. Their clock pins set the flat insertion
(549.1 ps at SS, run f29) and the clock slew (41.8 ps in the partition and
41.4 ps at the top, at TT, of 60 ps), and a change that uses them takes a
register about 5 ps later than its neighbours. The leaves that took a spare
flop were routed again, and their other flops' clocks moved by up to
+6.9 ps at SS at the top (``u_set1.select``) and +6.1 ps in the partition
(``u_sample.buffer``); no PHY-facing register moved by more than 0.40 ps
and the ``tu_sync`` capture register not at all. In the head's top (run
t31) ``spare_set1_0_flop0`` and ``spare_merge_1_flop0`` stand 28.5 and
45.1 um from their leaves' drivers, and the clock slew at TT is 44.4 ps.
