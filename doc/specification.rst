.. ---------------------------------------------------------------------------
.. specification.rst: design, budgets, floorplan, power and scan plan
.. ---------------------------------------------------------------------------

==========================
Kasai-XENG specification
==========================

1 Design
========

Kasai-XENG is the X-engine and corner turn of a 32-input FX correlator in
ASAP7. The top level ``xeng_top`` receives digitizer packets from the
four-lane SerDes PHY ``serdes_x4`` (instance ``u_phy``), turns them from
time-major to channel-major order in a corner-turn memory, and feeds four
identical hardened partitions ``xeng_corr`` (instances ``u_corr0`` to
``u_corr3``). Each partition forms the 528 distinct products of the 32 inputs
for one frequency channel at a time and accumulates them over 64 spectra. The
top merges the four dump streams into transmit frames for the PHY. Control and
status are on an APB port in the ``pclk`` domain.

The X stage follows the FX method, in which every input is first split into
frequency channels and each pair of inputs is then multiplied and integrated
within a channel (*Enabling Next Generation Dark Energy and Epoch of
Reionization Radio Observatories with the MOFF Correlator*, Section 2,
Correlator approaches). The transpose between the F and X stages is a memory
corner turn in which one memory fills while the other is read out in the
transposed order (*The ATA Imager*, section Corner Turner). Each sample is a
complex value with a 4-bit real and a 4-bit imaginary part (*The ATA Imager*,
sections System and The Correlator).

What is seen at the ports and in the registers, including the sample format,
packets, frames, counters and resets, is specified in *Kasai-XENG interface*
and is not repeated here.

1.1 Data flow
-------------

The data path has the following stages:

* The receive framer sits just south of the PHY keep-out. It registers
  ``rx_data``, ``rx_valid`` and ``rx_sop``, judges each header
  (*Kasai-XENG interface*, Section 4.3), pairs payload words into 128-bit rows
  and writes each row into the filling set.
* The corner turn holds two sets of four ``fakeram_256x128`` banks, one block
  per set, with the diagonal bank map of *Kasai-XENG interface*, Section 5.2.
  The filling set and the set being read are different banks, and no write
  waits on a read.
* A full set is read in two rounds of 64 samples, one 40-cycle slot per
  sample. Each 64-bit beat is its own bank read, and all four beats of every
  partition are read in the first four cycles of the slot. In each of these
  cycles the four partitions address four different banks, and each bank is
  read four times per slot.
* Each partition steps a 4 x 4 tile of complex multiply-accumulates over the
  36 tile positions of the 32 x 32 input matrix. A tile word of 16 complex sums
  (512 bits) is spread over eight ``fakeregfile_128x64`` macros, 64 bits in
  each, and the word of set ``s`` and position ``k`` is at address
  ``{s, k[5:0]}``. A sample takes 36 position slots and 4 spare slots.
* A finished set is read out in the spare slots, one tile word per sample slot,
  and shifted out as 16 beats of 32 bits on the partition's dump bus. The top
  merges the four dump buses into one transmit frame per round.
* The APB logic holds control, status and counters. Control bits cross to
  ``clk`` through two-flop synchronizers, and counters cross back as a
  four-phase snapshot.

2 Throughput
============

A sample needs 576 complex products (36 tile positions of 16 products). A
partition with ``n`` multiply-accumulates takes ``576/n`` position slots and 4
spare slots, which makes ``576/n + 4`` cycles a sample. Four partitions at
941 ps process ``4 / ((576/n + 4) x 0.941 ns)`` samples per second, and the
106 MHz band needs 106 million samples per second. A tile word holds ``n``
sums of 32 bits, and the eight accumulator macros give a 512-bit word.

The candidate tile sizes are compared in the following table.

===== ====== ============= ============= ========== ======================
``n`` Tile   Cycles/sample Msamples/s    Word bits  Result
===== ====== ============= ============= ========== ======================
8     4 x 2  76             55.93        256        misses 106 MHz
12    4 x 3  52             81.75        384        misses 106 MHz
16    4 x 4  40            106.27        512        accepted
24    4 x 6  28            151.81        768        exceeds 512-bit word
===== ====== ============= ============= ========== ======================

The rate bound gives ``576/n + 4 <= 40.1``, so ``n >= 16``, and the word bound
gives ``32 n <= 512``, so ``n <= 16``. The tile-size parameter of the RTL
therefore has the value set {16}. The requirements admit 8 to 24, but no other
value in that range meets both bounds.

The input limits the steady-state rate slightly below the compute rate. A
block of 512 samples arrives in 2,050 words (two headers and 2,048 payload
words), which take 5,125 cycles at two words in five cycles. That gives 106.17
million samples per second against the compute rate of 106.27, and both are
above the goal of 106.0 that the workload run measures. The margin of 0.16%
leaves no room for an idle cycle, and the design has no bubble between
samples, channels or blocks in steady state.

3 Pipelines
===========

The read of a sample beat follows a fixed schedule, given in the following
table, which an assertion in the RTL checks on every beat.

======== =====================================================================
Edge     Register loaded
======== =====================================================================
cycle 0  read enable and address driven to the bank
1        bank samples the read, and the beat's half of the row is selected and
         rotated to partition order in the same cycle
2        rotation register beside the banks
3        wire-stage register in the crossing under the PHY keep-out
4        partition input register (``smp_data`` port register)
======== =====================================================================

The bank read cycle is about 580 ps of the 941 ps period, an estimate from the
typical-only bank model (218 ps access before derating). The wire stage
splits the longest run, about 300 um from the west banks to ``u_corr3``, into
two cycles.

The other pipelines are outlined in the following table. Their depths are
fixed by the RTL within the bounds given.

=============== =============================================================
Pipeline        Stages
=============== =============================================================
Receive         delay cells, receive register, header check and word pairing,
                row register, bank write
Accumulate      operand select, multiply, read register, add, write back
                ``d`` cycles after the read, with ``d <= 39`` because the
                same word is read again 40 cycles later
Dump            spare-slot read into the 512-bit dump register, 16 beats to
                the ``dmp_data`` port register, the top's dump register,
                merge FIFOs, transmit register
Dump zeroing    the zero write follows the dump read through the write-back
                path ``d`` cycles later, into a free write slot
APB             ``pclk`` access logic, snapshot request and acknowledge
=============== =============================================================

The accumulate pipeline needs no forwarding, because a word is written back
before it is read again. The dump read and the zero write of one word never
meet on one address in one cycle, because the write lands ``d`` cycles after
the read, in a write slot that the position slots leave free.

4 Buffers and margins
=====================

4.1 Corner-turn set release
---------------------------

A set must be free again before the block that needs it claims it. Reading
starts at the first slot that begins after the set is full, after a wait of up
to 39 cycles. A group-0 packet claims a set at its first row, after its second
payload word. The times are counted in the following table from the arrival of
the last word of the full set. The set becomes full, and a row claims a set, at
the row write, which follows its word by the same latency in both cases.

=========================================== ============ ============
Event                                       Densest      Average
                                            arrival      full rate
=========================================== ============ ============
first read slot begins                      at most 40   at most 40
last read (slot 127, cycle 3)               5,123        5,123
set free (cycle after the last read)        5,124        5,124
next header of the block that needs the set 5,126        5,127
first row of that block, which claims       5,131        5,132
margin at the claim                         7            8
=========================================== ============ ============

The last read falls at ``40 + 127 x 40 + 3 = 5,123`` cycles. The block that
needs the set is two blocks on. Its header is the 2,051st word after the
last word of the full set and its first row ends with the 2,053rd. At two
words in five cycles the densest legal arrival puts word ``k`` at
``5 floor(k/2) + (k mod 2)`` cycles, which gives 5,126 and 5,131, and the
average of 2.5 cycles a word gives 5,127 and 5,132. A block takes at least
5,125 cycles to arrive and a set is read within 5,124 cycles of being full.
Reading of a set therefore does not wait for the previous set. The workload
run at the full rate must end with OVERRUNS at 0.

The margin rests on the four beats of a sample being read in the first four
cycles of the slot and on the claim at the first row. A beat read at the end
of the slot would move the release 36 cycles later, and a claim at the header
would leave 2 cycles.

4.2 Merge FIFOs
---------------

The four partitions dump in lockstep. In each sample slot every partition
sends one tile word as 16 beats of 32 bits on consecutive cycles, and the top
receives 128 bits a cycle, two transmit words, for 16 cycles. The PHY takes
one word a cycle and never stalls. The merge uses two FIFOs of 64 bits, one
for word ``{V1, V0}`` of partitions 0 and 1 and one for word ``{V3, V2}`` of
partitions 2 and 3, read alternately in the order of *Kasai-XENG interface*,
Section 4.4.

A word can leave in the cycle after it is written. During a burst 32 words
arrive in 16 cycles, and 15 data words leave, since the first output cycle
carries the header in the first burst of a frame and is empty in the others.
At the end of the burst 17 words are held, 8 for partitions 0 and 1 and 9 for
partitions 2 and 3. The depths are given in the following table.

================================ ==========
Item                             Words
================================ ==========
arriving in one burst            32
leaving during the burst         15
peak, FIFO of partitions 0 and 1 8
peak, FIFO of partitions 2 and 3 9
depth of each FIFO               9
================================ ==========

The 17 words drain in the 17 cycles after the burst, 7 cycles before the next
burst starts 40 cycles after the previous one. A frame of 1,153 words spans 36
slots (1,440 cycles) and the next round's frame starts at least 2,560 cycles
after the previous one. Two frames do not share the FIFOs.

5 Clocks and modes
==================

The design has two clocks and two modes, listed in the following table.

========= ========== ========== =============================================
Clock     ``func``   ``shift``  Source
========= ========== ========== =============================================
``clk``   941 ps     10 ns      ``clk`` port, west edge
``pclk``  10 ns      10 ns      ``pclk`` port, west edge, asynchronous to
                                ``clk``
========= ========== ========== =============================================

In ``func`` both ``scan_en`` and ``scan_mode`` are 0, and in ``shift`` both
are 1. The analysis conditions are given in the following table.

=================== =========================================================
Item                Value
=================== =========================================================
SS                  0.63 V, 100 C, setup and hold
TT                  PHY clock balance and timing views
FF                  hold
OCV                 5% early and late on cells and nets
Macro derate        10% on macros that have only a typical view
                    (both ``fakeram_256x128`` and ``fakeregfile_128x64``)
Setup uncertainty   30 ps in both modes
Hold uncertainty    8 ps in both modes
=================== =========================================================

Figures that rest on the typical-only macro models are estimates, including
the bank read cycle and the accumulate loop.

6 Clock plan
============

6.1 Insertion delay
-------------------

Every register and macro clock pin is reached within 595 ps, counted flat
through the partition's clock pin, with at most 100 ps of skew. The clock
enters on the west edge, and a trunk runs east along the band above the
partitions. The insertion budget is split as follows.

================================== ========= ======================
Segment                            SS        Basis
================================== ========= ======================
top tree to a partition clock pin  350 ps    estimate, from the plan
partition tree, pin to registers   200 ps    estimate, from the plan
total at partition registers       550 ps    limit 595 ps
top registers and bank clock pins  550 ps    balanced to the same
================================== ========= ======================

This leaves 45 ps to the 595 ps limit across a die 384 um wide.

6.2 PHY clock balance
---------------------

The PHY adds 240 ps of internal insertion after its clock pin, and this delay
does not change with corner. Its internal clock must land within 100 ps of the
registers facing it. With ``L`` the lead of those registers over the PHY's
clock pin, ``|L - 240| <= 100``, so ``L`` must lie between 140 and 340 ps at
every corner.

The lead is made of tree buffers, and a buffer at FF takes about 0.54 times
its SS delay. The window then requires ``L_SS <= 340`` ps and
``0.54 L_SS >= 140`` ps, so ``L_SS`` lies between 259 and 340 ps. The lead is
set near 300 ps at SS, the middle of that range, which gives about 160 ps at
FF. The PHY's clock pin is therefore tapped early from the trunk, at about
250 ps at SS. The resulting figures are given in the following table.

=================================== ========== ========== ===============
Figure                              SS         FF         Limit
=================================== ========== ========== ===============
registers facing the PHY            550 ps     297 ps
PHY clock pin                       250 ps     135 ps
lead ``L``                          300 ps     162 ps     140 to 340 ps
PHY internal clock (pin + 240 ps)   490 ps     375 ps
offset from the facing registers    60 ps      78 ps      100 ps
=================================== ========== ========== ===============

The FF column is the SS column scaled by 0.54 and is an estimate. TT lies
between the two. The PHY balance script checks the window at SS, TT and FF on
the flat extracted design.

6.3 Receive and transmit timing
-------------------------------

Receive data changes no earlier than 300 ps after the edge at the PHY's clock
pin. At a lead of 290 to 300 ps it changes at most about 10 ps after the
capturing edge at SS. The hold check also pays the 8 ps uncertainty, the
register's hold time and the 5% derates on the clock paths, about 35 ps in
all. That figure follows from a lead of 240 ps, which gives 60 ps nominal and
about 25 ps of slack. ``rx_data``, ``rx_valid`` and ``rx_sop`` therefore get
about 60 ps of delay cells before their registers, which leaves about 35 ps of
hold slack at SS. Setup pays for the cells from about 450 ps of slack, because
data is valid 560 ps after the PHY's edge and is captured a period plus the
lead after that edge. At FF the lead shrinks to about 160 ps, and receive
hold has more than 100 ps of slack there.

On the transmit side the PHY needs 200 ps of setup and 60 ps of hold at its
clock pin. With the launching registers 300 ps after that pin at SS, setup
has about 300 ps of slack, and hold at FF has more than 100 ps. All figures in
this section are estimates until flat timing with extracted parasitics.

7 Port budgets
==============

7.1 Top ports
-------------

The budgets at the top's ports are given in the following table. An input
delay is the time taken outside the top after the launching edge, and an
output delay the time needed outside before the capturing edge.

===================== ======= ==================== ========== ===========
Port                  Mode    Reference            Max        Min
===================== ======= ==================== ========== ===========
``apb_*`` inputs      func    ``pclk``             4.5 ns     0
``apb_*`` outputs     func    ``pclk``             4.5 ns     0
``tu_sync``           func    virtual clock        470 ps     0
``scan_in``           shift   chain's clock        4.5 ns     0
``scan_out``          shift   chain's clock        4.5 ns     0
===================== ======= ==================== ========== ===========

The APB paths have 5.5 ns inside the top. ``scan_en`` and ``scan_mode`` are
static and are set by case analysis in each mode. ``rst_n`` and ``presetn``
are asynchronous and reach only their reset synchronizers and the
``scan_mode`` bypass.

7.2 Sync pulse
--------------

``tu_sync`` is launched in the chip's timing unit by a register on the chip's
balanced clock, which reaches it 595 ps after the clock source at SS. It is
therefore constrained against a virtual clock of the ``clk`` period whose
source latency is 595 ps, for setup and for hold. A source latency is used
because a plain latency on a virtual clock is not kept once the tree is
propagated.

Without that latency the launch would sit at 0 ps while the capturing register
sits near 550 ps, and hold repair would add about 560 ps to ``tu_sync``. In
silicon the launch is at 595 ps, and that delay would arrive late, at
``595 + 470 + 560 = 1,625`` ps against a capture edge near
``941 + 550 - 30 = 1,461`` ps. With the virtual clock the setup figures are as
follows.

======================================= ========
Item                                    SS
======================================= ========
launch (source latency + input delay)   1,065 ps
capture edge (941 + 550 - 30)           1,461 ps
register setup, about                   25 ps
slack before derates                    about 370 ps
======================================= ========

Hold then starts at the same 595 ps launch against a capture near 550 ps, and
hold repair adds little or nothing. The top's SDC carries this clock, and the
sign-off sdc check holds it against the specification's budgets.

7.3 Partition ports
-------------------

All four placements share one budget set. Every partition port is registered
next to its pin, and so is the top's end of each partition port. Each
boundary path therefore runs from a register in one level to a register in
the other. Budgets are stated against the balanced edge, the clock edge at the
partition's registers. In the partition's own constraints this is a virtual
clock whose source latency equals the partition's insertion delay.

The partition's side holds a pin buffer and the port register, about 60 ps
with setup at SS. The top's side carries clock-to-output and the route to or
from the wire stage and the merge, and in the flat design it also absorbs up
to 100 ps of skew between the levels. The top's side is therefore given 60% of
the period, 565 ps, and the partition keeps ``941 - 565 - 30 = 346`` ps. The
budgets are given in the following table.

=============================== ======= =========== =========== ==========
Ports                           Mode    Top side    Partition   Min
                                        (max)       side        (hold)
=============================== ======= =========== =========== ==========
``smp_valid``, ``smp_sof``,     func    565 ps      346 ps      0
``smp_data``, ``rst_n`` (in)
``dmp_valid``, ``dmp_sof``,     func    565 ps      346 ps      0
``dmp_data`` (out)
``scan_in`` (in),               shift   6.0 ns      3.97 ns     0
``scan_out`` (out)
=============================== ======= =========== =========== ==========

The budgets leave out the skew between the levels. Flat timing with extracted
parasitics at SS and FF is the final check of each boundary path.

7.4 Clock-domain crossings
--------------------------

Paths between ``clk`` and ``pclk`` pass only through the two-flop
synchronizers, the core reset flag and the snapshot handshake. They are bounded
at 941 ps, data path only. That is less than the two-flop synchronization time
of either receiving domain, and a word held stable under the four-phase
handshake has settled before it is sampled. No other exception is planned.

8 Floorplan
===========

8.1 Top
-------

The top is 3:2 with the PHY centred on the north edge, the corner-turn banks in
a band along the north edge and the four partitions in one row along the south
edge. No top signal crosses the PHY, and over the partitions the top has only
M7, which runs north to south. Every east-west signal therefore passes through
the crossing between the PHY and the partitions. The top's pins are on the
west edge, on horizontal layers. The placement rules are listed in the
following table, with coordinates from the die's lower left corner.

======================== ======================= =================================
Item                     Size                    Place
======================== ======================= =================================
die                      384 x 256 um            3:2
``u_phy``                40 x 90 um              x 172 to 212, y 166 to 256
PHY keep-out             10 um on three sides    x 162 to 222, y 156 to 256
corner-turn banks (8)    16.72 x 84 um each      four each side of the keep-out,
                                                 along the north edge, pins west
                                                 on M4
bank pin channels        at most 12 um           west of each bank
crossing                 30 um tall              y 136 to 166 under the PHY
rows under the keep-out  20 um                   y 136 to 156
``u_corr0`` to           76 x 136 um each        y 0 to 136, x from 22 at a
``u_corr3``                                      pitch of 88 um, all R0
channels between         12 um                   between adjacent partitions
partitions
======================== ======================= =================================

The main sizes are derived as follows:

* Height. The PHY's 90 um, the 30 um crossing and the 136 um partitions add
  up to 256 um. The stack has no spare height, and a taller partition grows
  the die.
* Width at the south edge. Four partitions and three channels take
  ``4 x 76 + 3 x 12 = 340`` um, leaving 22 um at each side. The row is centred
  under the PHY, with the middle channel below it.
* Width at the north edge. Each group of four banks with its pin channels takes
  ``4 x (16.72 + 12) = 114.9`` um. The two groups and the keep-out take
  290 um, leaving about 47 um of rows at each side for top logic.
* Crossing. About 420 to 490 east-west signals (an estimate) pass under the
  PHY. Counting only M4 (48 nm pitch) and M6 (64 nm pitch), since M2 serves
  the cells and M8 carries power, the crossing has 36.5 tracks per um. Keeping the use at or
  under half gives ``490 / (0.5 x 36.5) = 27`` um, rounded up to 30 um, where
  the signals take 38 to 45% of 1,094 tracks. At the 14 um of a 240 um die
  they took 82 to 96% of 511 tracks. The rows under the keep-out are
  ``30 - 10 = 20`` um.
* Area. Of the 98,304 um² die, the partitions take 41,344, the PHY and
  its keep-out 6,000 and the banks 11,236. About 39,700 um² remains
  for 14,000 top cells. The top is bound by wiring, not by area.

The receive framer sits just south of the PHY keep-out, beside the PHY's pins.
The corner-turn logic, merge and APB logic sit beside the banks and in the
rows under the keep-out. The top's 128 pins take about 2 um each on the
256 um west edge.

8.2 Partition
-------------

The partition is one rectangle at 54% utilization, counted as cells, taps and
macros over the core, routed on M1 to M6. The eight accumulator macros stand in
two columns of four along the west and east edges, with their pins facing the
centre, and the west column is mirrored. The multiply-accumulate datapath lies
between the columns in eight slices, one per macro. Every pin lies on the
north edge, on M5, and the sample and dump port registers sit along that edge.
The 112 partition pins take about 0.7 um each on the 76 um edge.

The outline is derived in the following table. The cell area comes from the
first synthesis, and until then it is estimated.

=================================== ===================== ============================
Item                                Value                 Basis
=================================== ===================== ============================
macro column height                 4 x 33.6 = 134.4 um   ``fakeregfile_128x64`` LEF
outline height                      136 um                column and 0.8 um each end
macro area                          2,247 um²             8 x 8.36 x 33.6 um
cell area                           3,334 um²             estimate, from the plan
                                                          (0.133 um² a cell)
outline area at 54%                 10,336 um²            (cells + macros) / 0.54
outline width                       76 um                 area / 136
widest partition the die allows     87 um                 (384 - 3 x 12) / 4
cell area at 87 um                  4,142 um²             24% above the estimate
=================================== ===================== ============================

The outline width is set from the first synthesis's cell area as
``(A + 2,247) / (0.54 x 136)``. A cell area above 4,142 um² makes the
die grow.

9 Power
=======

9.1 Grid
--------

Core ``VDD`` and ``VSS`` are 0.7 V. The supply nets and their layers are given
in the following table.

=========== ========= ============================================ =================
Net         Level     Layers                                       Fed from
=========== ========= ============================================ =================
VDD, VSS    partition M1 and M2 rails, M5 and M6 straps, pins M6   the top, through
                                                                   M7
VDD, VSS    top       M1 and M2 rails, M5 and M6 straps in the     bumps on M9
                      top's rows, M8 and M9 mesh, M7 for vias only
VDDA        top       separate M8 and M9 straps over the PHY       four bumps of its
                                                                   own
=========== ========= ============================================ =================

``VDDA`` is never joined to ``VDD``. The core mesh stops at the PHY's outline
on M8 and M9 wherever ``VDDA`` straps run.

9.2 IR budget
-------------

The static drop of 3% per core rail is shared between the levels, because
their drops add. The shares are given in the following table.

=================== ====== ======== ==================
Net and level       Share  At 0.7 V Condition
=================== ====== ======== ==================
core, top           2%     14 mV    bumps to partition pins and top rows
core, partition     1%     7 mV     M6 pins to cell rails
VDDA                2%     14 mV    60 mA, at most 0.23 ohm
=================== ====== ======== ==================

The macros draw the following power.

======================== ===== ======= ========
Macro                    Count Each    Total
======================== ===== ======= ========
``fakeram_256x128``      8     9 mW    72 mW
``fakeregfile_128x64``   32    5 mW    160 mW
all macros                             232 mW
======================== ===== ======= ========

On the 0.0983 mm² die the macros alone give 2.4 W/mm². With the logic the
die is expected at 4 to 5 W/mm², about 0.39 to 0.49 W or 0.56 to 0.70 A at
0.7 V. This is an estimate until the power run on the
workload.

9.3 Bump pitch
--------------

On this kit a 50 um bump pitch at 1.6 W/mm² gives a 2.7% drop with one
feed point per bump, and 1.3% with the feed points spread over a 16 um pad.
For a mesh fed from a regular bump array, each bump carries the current of a
square of side ``p``, and the drop scales with the power density times ``p``
squared. The logarithmic spreading term falls as the pad grows relative to the
pitch, and the scaling therefore overestimates the drop at smaller pitches.
The figures below scale the kit's figures, and the whole drop is charged to
the top's 2% share.

=================== ============ =========== ===========
Density             Pitch        Pad points  One point
=================== ============ =========== ===========
1.6 W/mm²           50 um        1.3%        2.7%
5 W/mm²             50 um        4.1%        8.4%
5 W/mm²             30 um        1.46%       3.0%
4 W/mm²             30 um        1.17%       2.4%
=================== ============ =========== ===========

At 5 W/mm² the 2% share allows ``50 x sqrt(2 / 4.06) = 35`` um with
pad points and ``50 x sqrt(2 / 8.44) = 24`` um with one point. The core bumps
are placed on M9 at a pitch of 30 um between bumps of one net, with ``VSS`` on
the same grid offset by half a pitch in both directions, and each bump is fed
over its 16 um pad. That gives 1.17 to 1.46% and leaves at least 0.5% of the
top's share for the via stacks and the top's rows. About 96 sites per net fit
on the die, each carrying about 7.5 mA. The sites over the PHY give way to the
four ``VDDA`` bumps. All figures in this section are estimates until the IR
run at the workload's power.

10 Scan
=======

Scan is full. Every flop is an ASAP7 ``SDFH`` scan flop (QN output only),
swapped in by a database script after the floorplan and stitched by location
after a first global placement. Functional flops use a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous reset. Reset
synchronizers are bypassed by ``scan_mode``. Clock gates are ICG cells behind
one wrapper, with ``SE`` on ``scan_en``, and they gate the multiply-accumulate
pipeline between samples, the dump register and the merge FIFOs. Each chain
has one clock, and in ``shift`` both clocks run at 10 ns. ``scan_en`` gets a
buffer tree.

The chains are listed in the following table. Each holds at most 1,500 flops.

============== ======== ======================================= ========================
Chains         Clock    Flops                                   Top ports
============== ======== ======================================= ========================
0 to 15        ``clk``  chain ``4p + k`` is chain ``k`` of       ``scan_in[15:0]``,
                        ``u_corr<p>``, at most 6,000 flops in    ``scan_out[15:0]``
                        each partition
16 to 18       ``clk``  the top's ``clk`` flops, at most 4,500   ``scan_in[18:16]``,
                                                                 ``scan_out[18:16]``
19             ``pclk`` the top's ``pclk`` flops                 ``scan_in[19]``,
                                                                 ``scan_out[19]``
============== ======== ======================================= ========================

The top therefore has 20 ``scan_in`` and 20 ``scan_out`` ports, and each
partition has four of each. The flop counts per chain come from the first
synthesis and the stitching.

11 Sizes
========

The planned sizes and the locked ceilings are given in the following table.
The first synthesis of each level is compared with the plan.

================ ======== ========= ======================== ================
Level            Planned  Locked    Macros                   First synthesis
                 cells    ceiling
================ ======== ========= ======================== ================
``xeng_corr``    25,000   50,000    8 ``fakeregfile_128x64`` not yet run
``xeng_top``     14,000   28,000    8 ``fakeram_256x128``,   not yet run
                                    ``u_phy`` (black box)
whole design     114,000            40 SRAM macros
================ ======== ========= ======================== ================

The locked figure is a ceiling at twice the plan, because synthesis settings
alone move the count by half. The size check admits 1.5 times the ceiling,
three times the plan. The partition's 54% utilization, measured by the
floorplan check script, is the check that catches a netlist that outgrows its
outline. SLVT cells are at most 28% of the cells at each level.

12 Known risks
==============

The known risks are the following:

* Receive hold rests on the PHY's early clock. The lead window of 140 to 340 ps
  must hold at every corner, and the delay cells must not be removed by
  repair.
* Congestion at the top is highest beside the PHY keep-out, where four sample
  buses, four dump buses and the PHY's 128 data pins meet at the banks.
* Static IR drop at 4 to 5 W/mm² depends on the 30 um bump pitch, and
  the logic power is not yet known.
* The 595 ps insertion limit leaves about 45 ps across a die 384 um wide.
* Each partition's accumulate loop spans eight macros and the multiplier array
  every cycle, and macro placement inside the outline sets its timing. Both
  macro types have typical views only.
* The throughput margin of 0.16% and the set-release margin of 7 cycles allow
  no idle cycle and no added read latency.
* The die height has no spare. A partition taller than 136 um, or a cell area
  above 4,142 um², grows the die.
* Hold on ``tu_sync`` at FF is checked against a launch at 595 ps, later than
  the chip's tree gives at FF (about 320 ps). The real margin at FF rests on
  the top's capture insertion scaling with the chip's tree, and is not checked
  by any run.
