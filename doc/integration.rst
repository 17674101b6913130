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
the lock check included (run t8). The project's checks passed on the same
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

The SDC in the hand-off are the project's constraint files. They read one
another and a script of the sign-off tool for the mean clock arrival,
so they do not stand alone. The hand-off SDC is to be written by the timer per
level, mode and corner, standing alone.

The timing views are written from the functional constraints without the
input driver, because the timing model would count its delay into each input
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
These runs took the accumulator macro from the project's estimated view,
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

The PHY's serial lanes leave through the PHY's layout, which the chip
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

The four straps that run into the PHY's ``VDD`` and ``VSS`` columns, at
x 180.544 and 199.744 um for ``VDD`` and 193.344 and 212.544 um for ``VSS``,
end at the PHY's south edge and hold five bumps each, so no core bump stands
over the PHY. ``VDDA`` is the PHY's analog supply. It has no wire but its
straps over the PHY's columns and is not joined to ``VDD``.

The bump grid and the upper mesh are given in the following table, as the
grid scripts build them (run t8).

=============================== ===============================================
Item                            Value
=============================== ===============================================
M9 straps, each net             1.6 um wide, 19.2 um apart, in the phase of
                                the PHY's columns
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
each partition at the power of its run (*Kasai-XENG specification*,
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
``VDD``, partition 1%     0.65%, 4.56 mV     macro of slice 5 (51.26, 85.248)     c6
``VSS``, partition 1%     0.46%, 3.21 mV     macro of slice 5 (51.26, 84.864)     c6
================== ====== ================== ==================================== ======

The drops of the two levels add, to 1.79% on ``VDD`` and 1.65% on ``VSS``
against the 3% of each core rail (runs c6 and t8). The macro power is the
specified figure, not a measurement, so the power and the drop are estimates.

The ``VDDA`` figure was solved with the PHY at the 47.1 uW of its Liberty view,
about 67 uA, and not at the 60 mA of the specification (run t8). That drop
corresponds to about 0.4 ohm between the four bumps and the node at the PHY's
centre where the solver draws the PHY's current. Scaled to 60 mA, the same grid would drop
about 24 mV (3.4%), over the 2% share and over the 0.23 ohm of the
specification. This scaled figure is an estimate, and the real drop depends on
where along its columns the PHY draws its current. The ``VDDA`` drop at 60 mA
is therefore not shown to meet its share.

6 Clocks
========

6.1 Insertion delay and skew
----------------------------

The chip balances every block to 595 ps of insertion delay at SS. Inside the
top each register and macro clock pin is reached from the ``clk`` port within
that figure, counted flat through the partitions, with at most 100 ps of skew
(*Kasai-XENG specification*, Section 6.1). The flat timing check measures both
over the 13,580 clock sinks of the routed design, with the derates of the
mode. Its figures are given in the following table.

====== ========= ========== ========= ================ ======
Corner Earliest  Latest     Skew      595 ps less the  Run
                                      latest
====== ========= ========== ========= ================ ======
SS     480.1 ps  549.9 ps   69.8 ps   45.1 ps          f7
TT     348.1 ps  397.8 ps   49.7 ps   197.2 ps         f7
FF     267.8 ps  313.3 ps   45.5 ps   281.7 ps         f7
====== ========= ========== ========= ================ ======

The limits of 595 ps and 100 ps apply at SS, where the chip can add up to
45.1 ps ahead of the ``clk`` port. The TT and FF rows serve the chip's
balancing at those corners, where the chip's tree is faster too. The latest sink
is a dump register of ``u_corr1`` at every corner.

The port budgets count from the mean clock arrival at the registers of their
level. Sign-off measured that arrival at each corner, as given in the
following table.

============ ======== ========= ========= ========= ======
Level        Clock    SS        TT        FF        Run
============ ======== ========= ========= ========= ======
top          ``clk``  471.8 ps  350.0 ps  283.0 ps  t8
top          ``pclk`` 39.4 ps   28.5 ps   23.1 ps   t8
partition    ``clk``  178.7 ps  129.7 ps  102.5 ps  c6
============ ======== ========= ========= ========= ======

``pclk`` is a separate 100 MHz clock, asynchronous to ``clk``, and needs no
balancing beyond its APB budgets. In ``shift`` both clocks run at 10 ns.

6.2 PHY clock-pin lead
----------------------

The PHY adds a fixed 240 ps after its clock pin, and its internal clock must
land within 100 ps of the registers facing it. The lead of those registers
over the PHY's clock pin must therefore lie between 140 and 340 ps at every
corner (*Kasai-XENG specification*, Section 6.2). The PHY's clock pin is
tapped early from the top's trunk for this purpose. The flat timing check
measures the lead of the 132 registers facing the PHY, as given in the
following table.

====== ============= ================= ============== ================== ======
Corner PHY clock pin Lead              Window         Margin             Run
====== ============= ================= ============== ================== ======
SS     203.1 ps      293.6 to 304.3 ps 140 to 340 ps  35.7 ps to the top f7
TT     146.4 ps      221.4 to 230.9 ps 140 to 340 ps  81.4 ps to the     f7
                                                      bottom
FF     116.1 ps      181.2 to 189.4 ps 140 to 340 ps  41.2 ps to the     f7
                                                      bottom
====== ============= ================= ============== ================== ======

This balance is internal to the top and needs nothing from the chip. No step
of the flow aims at the lead, so the margin is what the built tree gives, and
the check must pass again after each rebuild of the top's tree.

7 Port budgets
==============

7.1 Top
-------

An input delay is the time taken outside the top after the launching edge, and
an output delay the time needed outside before the capturing edge. Both count
from the mean clock arrival at the top's registers (Section 6.1). Each input
is driven by a ``BUFx4_ASAP7_75t_R`` and each output loads 10 fF. The budgets
of the top's ports are given in the following table, as sign-off checked them
(run t8).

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
``scan_en``, ``scan_mode``         both   static     held         held
``rst_n``                          both   none       one ``clk``  not timed
                                                     period
``presetn``                        both   none       one ``pclk`` not timed
                                                     period
================================== ====== ========== ============ =========

The APB paths have 5.5 ns inside the top. The scan budgets are 45% of the
chain's clock period, the same share as the APB port takes. In ``func`` the
scan ports have false paths for setup only, because with ``scan_en`` at 0 no
scan flop takes its chain input, and their hold is kept. ``scan_en`` and
``scan_mode`` are held by case analysis in each mode, so sign-off does not
time them. ``scan_en`` is to be timed in ``shift`` at 10 ns. ``rst_n`` and
``presetn`` are bounded to one period of the clock that they reset, up to
their reset synchronizers, with no hold or removal check (Section 8).

The worst slacks at the top's ports in sign-off are given in the following
table.

=============================================== ========== ============ ======
Path                                            Mode,      Slack        Run
                                                corner
=============================================== ========== ============ ======
``u_apb`` to ``apb_pready``, output setup       func, SS   +5,246.5 ps  t8
``u_apb`` to ``apb_prdata[0]``, output hold     func, FF   +58.9 ps     t8
``rst_n`` to the core reset synchronizer,       func, SS   +930.5 ps    t8
recovery
``scan_in[18]`` into the merge FIFO, setup      shift, SS  +4,307.3 ps  t8
``u_set1`` to ``scan_out[17]``, output setup    shift, SS  +4,602.3 ps  t8
=============================================== ========== ============ ======

7.2 Sync pulse
--------------

``tu_sync`` must be launched by a ``clk`` register on the chip's balanced
tree, which reaches it 595 ps after the clock source at SS, and must reach the
port between 0 and 470 ps after that launch edge. The top's constraints count
the budget from the top's mean clock arrival, as for all ports. The
project's flat timing check times it again from the chip's launch, at 595 ps
at SS and at 282 ps at FF (*Kasai-XENG specification*, Section 7.2). Its
slacks are given in the following table.

====== ====================== ========== ========== ======
Corner Launch                 Setup      Hold       Run
====== ====================== ========== ========== ======
SS     595 ps                 +54.4 ps   +260.2 ps  f7
TT     top's mean arrival     +237.6 ps  +61.4 ps   f7
FF     282 ps                 +313.0 ps  +50.1 ps   f7
====== ====================== ========== ========== ======

The FF launch assumes that the chip's tree scales between corners like the
top's, and a chip tree that is relatively faster at FF is not covered. A
launch from an unbalanced point of the tree breaks this budget.

7.3 Partition
-------------

All four placements of the partition share one budget set. Every partition
port is registered next to its pin, and so is the top's end of it. The top's
side gets 60% of the period and the partition keeps the rest less the 30 ps
of uncertainty. The minimum delays are 0, because both levels balance the
clock to the same insertion (*Kasai-XENG specification*, Section 7.3). Each
input is driven by a ``BUFx4_ASAP7_75t_R`` of the top and each output loads
4 fF. The budgets are given in the following table, as sign-off checked them
(run c6).

=================================== ======= =========== =========== ====
Ports                               Mode    Top side    Partition   Min
                                            (max)       side
=================================== ======= =========== =========== ====
``smp_valid``, ``smp_sof``,         func    565 ps      346 ps      0
``smp_data``, ``rst_n`` (in)
``dmp_valid``, ``dmp_sof``,         func    565 ps      346 ps      0
``dmp_data`` (out)
``scan_in`` (in), ``scan_out``      shift   6.0 ns      3.97 ns     0
(out)
``scan_en``, ``scan_mode``          both    held        held        held
=================================== ======= =========== =========== ====

The partition's timing views are written with ``scan_en`` and ``scan_mode``
free and a budget of 0, so that they hold the arcs of both of the top's modes.
The budgets leave out the skew between the levels, and flat timing is the
final check of each boundary path (Section 2). In the partition's sign-off
the worst output setup slack is +166.5 ps at SS on ``dmp_data[1]`` and the
worst output hold slack +49.2 ps at FF (run c6).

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
                                                       value, with ``rx_enable`` at 1, and a
                                                       snapshot request in flight is withdrawn.
========= =========== ================================ =========================================

A reset of one domain alone leaves the other running. While ``rst_n`` alone is
low, the ``pclk`` registers keep their values and the APB port still answers.
``STATE.core_in_reset`` is set as ``rst_n`` falls, and each access to a
``clk``-domain register ends at once with ``apb_pslverr`` and read data 0. An
access that ends within three ``pclk`` edges of ``rst_n`` falling may still
complete with data from before the reset. Edge 1 is the first rising edge of
``clk`` at which ``rst_n`` is high, and a receive word that the PHY launches
at edge 3 or later is received normally. While ``presetn`` alone is low, data
keeps flowing through the core, which sees the change only through
``rx_enable``. A transfer whose setup phase falls in the first cycle after
``presetn`` rises is held with wait states and then completes normally.

``rst_n`` and ``presetn`` reach only their reset synchronizers and the
``scan_mode`` bypass. Each is bounded to one period of the clock that it
resets, with no hold or removal check, and the recovery slack of ``rst_n`` is
+930.5 ps at SS (run t8). With ``scan_mode`` high the synchronizers are
bypassed, so ``rst_n`` and ``presetn`` act directly and must be held high
while shifting.

The reset runs of the testbench (``test=core_reset``, ``test=apb_reset`` and
``test=scan_reset``) pass on the RTL and on the synthesized and final
netlists, from four start states each (runs c6 and t8). The project's reset
check finds no unknown control output after reset in either domain (run f7).

9 Scan
======

Scan is full. Every flop but the nine of the reset synchronizers is an ASAP7
``SDFH`` scan flop with a QN output only. Each chain has one clock, and its
order comes with the netlist. The chains are given in the following table.

============ ======== ============================================ ============= ======
Chains       Clock    Flops                                        Polarity      Run
============ ======== ============================================ ============= ======
0 to 15      ``clk``  chain ``4p + k`` is chain ``k`` of           even chains   f7
                      ``u_corr<p>``, 645 flops for even ``k`` and  invert, odd
                      646 for odd ``k``                            chains do not
16           ``clk``  1,059 of the top's ``clk`` flops             inverting     f7
17           ``clk``  1,058 of the top's ``clk`` flops             non-inverting f7
18           ``clk``  1,058 of the top's ``clk`` flops             non-inverting f7
19           ``pclk`` 44, all ``pclk`` flops of the top            non-inverting f7
============ ======== ============================================ ============= ======

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The chains hold
13,547 flops, at most 1,500 in each, and the nine synchronizer flops of the
flat design's 13,556 have no scan twin (run f7). Shift mode holds ``scan_en``
and ``scan_mode`` at 1, and both clocks run at 10 ns. Shift timing is
met flat with +4,256.1 ps of setup at SS and +4.0 ps of hold at FF (run f7).
The project's scan-shift check shifts a pattern through all 20 chains of the
routed top and finds each ``scan_out`` known after exactly its chain length,
with no wrong bit (run f7). The hand-off holds no test patterns.

10 Known weaknesses
===================

The weaknesses known in this release are listed in the following table.

=================================================== ====================== ==========
Weakness                                            Figure                 Run
=================================================== ====================== ==========
Both macro types have typical-only timing views,    setup +36.5 ps in the  c6, t8, f7
so the slacks through them are estimates. The       partition, +95.5 ps in
accumulator macro's view is being replaced by the   the top, +29.6 ps flat
kit's own (Section 2).
Hold margins are small. The worst paths in the top  +4.5 ps in the top's   t8, f7
and flat are scan paths inside the merge FIFO       sign-off, +4.0 ps flat
(``u_merge.tx_data[59]`` to ``u_merge.entry[1118]``
at FF).
No step of the flow aims at the PHY clock-pin       35.7 ps to the top of  f7
lead.                                               the window at SS
Hold on ``tu_sync`` at FF is checked against a      hold +50.1 ps at FF    f7
launch at 282 ps, the chip's 595 ps scaled like
the top's fastest branch. A chip tree that is
relatively faster at FF is not covered.
The macro power is the specified figure added over  269.83 mW top,         c6, t8
the Liberty views, and no macro has a view at SS    48.18 mW partition
or FF.
The ``VDDA`` drop was solved at the PHY's Liberty   0.004% at 47.1 uW,     t8
power, not at 60 mA (Section 5.2).                  about 3.4% scaled to
                                                    60 mA
The four-edge bound from bank read to partition     equivalence of the     c6, t8
input register is held by an RTL assertion in       netlists with the RTL
every run. On the netlists it rests on their
proved equivalence with the RTL, because the
bench's port checks do not see one extra cycle on
that path.
Some mutants survive within the bars, each on       partition 29 of 30     c6, t8
logic that is redundant or whose effect falls in    and 18 of 20, top 29
reset. At the top the round bit of the merge's      of 30 and 19 of 20
header queue is redundant with the queue index.     caught
The hand-off SDC are source files that do not       none                   t8
stand alone, and ``scan_en`` and ``scan_mode`` are
held by case analysis, so no sign-off run times
them (Section 7.1).
=================================================== ====================== ==========

11 What the chip provides
=========================

The chip must provide the following:

* ``clk`` through its balanced tree, with any difference to 595 ps at SS
  added ahead of the port, and ``pclk`` at 100 MHz.
* ``tu_sync`` from a register on the balanced ``clk`` tree, within 470 ps.
* An APB requester that meets the 4.5 ns budgets.
* ``rst_n`` and ``presetn``, which may be asserted at any time and are
  synchronized inside the top.
* Core ``VDD`` and ``VSS`` bumps on their 154 pins each (Section 5.1), and a
  separate 0.7 V ``VDDA`` supply of at least 60 mA on its four bumps.
* The PHY's layout, its serial lanes and their package connections, which are
  not part of these views.
* No wire over the block on M1 to M9.
* Scan access to the 20 chains at 10 ns.
