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
  and registers each row for the filling set.
* The corner turn holds two sets of four ``fakeram_256x128`` banks, with the
  diagonal bank map of *Kasai-XENG interface*, Section 5.2. Each set is one
  module (``xeng_ct_set``, instances ``u_set0`` and ``u_set1``) that contains
  its four banks, a write register, the read enable and address registers,
  the one-hot beat selects and its own rotation register. All of these sit
  beside the set's banks. The filling set and the set being read are
  different banks, and no write waits on a read.
* A full set is read in two rounds of 64 samples, one 40-cycle slot per
  sample. Each 64-bit beat is its own bank read, and all four beats of every
  partition are read in the first four cycles of the slot. In each of these
  cycles the four partitions address four different banks, and each bank is
  read four times per slot. The set being read is chosen in the wire stage,
  after the two rotation registers.
* Each partition steps a 4 x 4 tile of complex multiply-accumulates over the
  36 tile positions of the 32 x 32 input matrix. A tile word of 16 complex sums
  (512 bits) is spread over eight ``fakeregfile_128x64`` macros, 64 bits in
  each, and the word of set ``s`` and position ``k`` is at address
  ``{s, k[5:0]}``. A sample takes 36 position slots and 4 spare slots.
* A finished set is read out in the spare slots, one tile word per sample slot,
  and shifted out as 16 beats of 32 bits on the partition's dump bus. The top
  captures each dump bus beside the partition's pins and merges the four into
  one transmit frame per round.
* The APB logic holds control, status, counters and the station number
  (STATION). Control bits cross to ``clk`` through two-flop
  synchronizers, and counters cross back as a four-phase snapshot. The
  station number crosses by a four-phase handshake of its own into a copy
  beside the merge, and every transmit header carries that copy and its
  valid flag in bits 23:17 and 24 (*Kasai-XENG interface*, Sections 4.4 and
  6.3).

2 Throughput
============

A sample needs 576 complex products (36 tile positions of 16 products). A
partition with ``n`` multiply-accumulates takes ``576/n`` position slots and 4
spare slots, which makes ``576/n + 4`` cycles a sample. Four partitions at a
period ``T`` process ``4 / ((576/n + 4) x T)`` samples per second. The core
runs at 833 ps, the 1.2 GHz grade, and must process at least 119.7 million
samples per second. A tile word holds ``n`` sums of 32 bits, and the eight
accumulator macros give a 512-bit word.

The candidate tile sizes are compared at 833 ps in the following table.

===== ====== ============= ========== ========== ======================
``n`` Tile   Cycles/sample Msamples/s Word bits  Result
                           at 833 ps
===== ====== ============= ========== ========== ======================
8     4 x 2  76             63.18     256        misses the goal
12    4 x 3  52             92.34     384        misses the goal
16    4 x 4  40            120.05     512        accepted
24    4 x 6  28            171.50     768        exceeds 512-bit word
===== ====== ============= ========== ========== ======================

The rate bound gives ``576/n + 4 <= 40.1`` for 119.7 Msamples/s at 833 ps,
so ``n >= 16``, and the word bound gives ``32 n <= 512``, so ``n <= 16``. The
tile-size parameter of the RTL therefore has the value set {16}. The
requirements admit 8 to 24, but no other value in that range meets both
bounds. With ``n = 16`` a partition takes ``576/16 + 4 = 40`` cycles a
sample, and the four partitions compute 120.05 million samples per second
at 833 ps.

The input limits the steady-state rate slightly below the compute rate. A
block of 512 samples arrives in 2,050 words (two headers and 2,048 payload
words), which take 5,125 cycles at two words in five cycles. At 833 ps that
gives 119.93 million samples per second against the compute rate of 120.05
and the goal of at least 119.7. The workload run (``test=workload``)
measures 119.93 million samples per second at both levels (sign-off's bench
check, runs c26 and t31), and its floor follows the core period
(Section 14). The margin of 0.19% leaves no room for an idle cycle, and the
design has no bubble between samples, channels or blocks in steady state.

3 Pipelines
===========

3.1 Sample read
---------------

The read of a sample beat follows a fixed schedule, given in the following
table. Edges are counted from the one that loads the read enable.

======== =====================================================================
Edge     Register loaded
======== =====================================================================
0        read enable and address registers beside the set's banks
1        bank samples the read, and the one-hot selects of the beat are
         registered beside it
2        set's rotation register, after the half select and rotation to
         partition order in the cycle after edge 1
3        wire-stage register in the crossing under the PHY keep-out, which
         also chooses between the two sets
4        partition input register (``smp_data`` port register)
======== =====================================================================

The assertion ``beat_latency`` in ``xeng_top`` checks on every beat of every
run that the wire-stage register is loaded exactly three edges after the read
enable. The fourth edge is the partition's own port register.

The bank read cycle is about 580 ps of the 833 ps period, an estimate from
the typical-only bank model (218 ps access before derating). Because the
rotation register of each set sits beside its own banks, the read cycle stays
on one side of the PHY. The wire stage splits the longest run, about 300 um
from the west banks to ``u_corr3``, into two cycles. In the routed top every
path, the bank reads included, meets setup at SS with at least +90.9 ps (run
t31), and the flat design, wire stage included, with at least +20.6 ps (run
f31), whose worst path lies in the partitions' accumulate loop. Both figures
rest on the same typical-only bank model.

3.2 Other pipelines
-------------------

The other pipelines are outlined in the following table.

=============== =============================================================
Pipeline        Stages
=============== =============================================================
Receive         receive register, header check and word pairing, row
                register in the framer, write register beside the set's
                banks, bank write
Accumulate      operand select, multiply, read register, add, write back
                ``d = 3`` cycles after the read
Dump            spare-slot read into the 512-bit dump register, 16 beats to
                the ``dmp_data`` port register, the top's capture register
                beside the partition's pins, merge FIFO, transmit register
Dump zeroing    the zero write follows the dump read through the write-back
                path ``d`` cycles later, into a cycle that no position uses
APB             ``pclk`` access logic, snapshot request and acknowledge
Station         STATION, holding register and request on ``pclk``, two
                ``clk`` synchronizer flops, the copy, its valid flag and the
                acknowledge beside the merge, two ``pclk`` synchronizer flops
                back. The transmit register takes the copy and flag into
                bits 24:17 with the header word.
=============== =============================================================

Each partition runs a 40-cycle slot of its own. Its schedule in one slot is
given in the following table. A macro read or write happens at the edge that
ends the cycle named.

==================== ==========================================================
Slot cycle           Event
==================== ==========================================================
``k`` (0 to 35)      position ``k`` issues its read
``k + 1``            macro read of position ``k``
``k + 4``            write-back of position ``k``, ``d = 3`` cycles after its
                     read
36                   dump read issues, macro read at the end of cycle 37
39                   dump register loaded
0 of the next slot   zero write of the dumped word
1 to 16              the 16 beats at the ``dmp_data`` port
==================== ==========================================================

The accumulate pipeline needs no forwarding, because a word is written back
at the end of cycle ``k + 4`` and read again 40 cycles after its last read.
Reads fall at the ends of cycles 1 to 37 and writes at the ends of cycles 4
to 39, so the zero write at the end of cycle 0 meets neither port, and a read
and a write never meet on one word in one cycle. The macro model flags a read
and a write of one address, or two writes, in one cycle in every run.

4 Buffers and margins
=====================

4.1 Corner-turn set release
---------------------------

A set must be free again before the block that needs it claims it. The times
in the following table are counted in cycles from the cycle in which the last
word of the full set is judged in the receive register (cycle 0). A word is
judged in the cycle after its capture, and a group-0 packet claims a set in the
cycle in which its second payload word, which completes its first row, is
judged.

=========================================== ============ ============
Event                                       Densest      Average
                                            arrival      full rate
=========================================== ============ ============
set offered to the reader                   2            2
first read (slot cycle 0)                   at most 42   at most 42
last read (slot 127, cycle 3)               5,125        5,125
set free (cycle after the last read)        5,126        5,126
header of the block that needs the set      5,126        5,127
first row of that block, which claims       5,131        5,132
margin at the claim                         5            6
=========================================== ============ ============

The last row of the full set is registered in the framer at the end of cycle
0, moves to the write register beside its banks at the end of cycle 1 and is
written into its bank at the end of cycle 2. The full flag follows the row by
the same two edges, so the set is offered to the reader in cycle 2. The reader
takes a full set in the last cycle of a slot and issues its first read in
cycle 0 of the next slot. The wait is 1 to 40 cycles, which puts the first
read at most 40 cycles after the set is offered, in cycle 42. The last read
then falls at ``42 + 127 x 40 + 3 = 5,125``, and the set is free from the next
cycle.

The block that needs the set is two blocks on. Its header is the 2,051st
word after the last word of the full set and its first row ends with the
2,053rd. At two words in five cycles the densest legal arrival puts word
``k`` at ``5 floor(k/2) + (k mod 2)`` cycles, which gives 5,126 and 5,131, and
the average of 2.5 cycles a word gives 5,127 and 5,132. The claim sees the
set free when it comes at least one cycle after the last read, so the margin
is 5 cycles at the densest arrival and 6 at the average rate.

A block takes at least 5,125 cycles to arrive. The next set is therefore
offered at 5,127 at the earliest, after the reader has finished with the
previous one, and reading of a set never waits for the previous set. The
workload run at the full rate must end with OVERRUNS at 0, and it does at
both levels (sign-off's bench check, runs c26 and t31). The stream case reaches
the latest slot phase with a margin of a few cycles.

The margin rests on the four beats of a sample being read in the first four
cycles of the slot, on the claim at the first row and on one write register
between the framer and the banks. A beat read at the end of the slot would
move the release 36 cycles later, and a claim at the header would leave no
margin at the densest arrival. Each further register on the write path, or on
the full flag, takes one cycle of the margin.

4.2 Merge FIFO
--------------

The four partitions dump in lockstep. In each sample slot every partition
sends one tile word as 16 beats of 32 bits on consecutive cycles. The top
captures each partition's beat in a register beside its dump pins, and the
merge writes the four beats of one cycle as one 128-bit entry of a single
FIFO. Each entry leaves as two transmit words, ``{V1, V0}`` and then
``{V3, V2}``, in the order of *Kasai-XENG interface*, Section 4.4. The PHY
takes one word a cycle and never stalls, so one entry leaves every second
cycle.

Edges are counted from the one that writes beat 0. The entry of beat 0 is
sent in the next two cycles and leaves at edge 2, and beat ``j`` leaves at
edge ``2 + 2j``. When beat 15 is written at edge 15, beats 0 to 6 have left at
edges 2 to 14. After edge ``k`` of the burst the FIFO holds
``k + 1 - floor(k/2)`` entries, which grows with ``k`` and peaks at edge 15.
The figures are given in the following table.

===================================== ========
Item                                  Entries
===================================== ========
written in one burst                  16
left by the edge that writes beat 15  7
peak occupancy                        9
depth                                 9
===================================== ========

In the first burst of a frame the header is sent in the cycle in which beat
0 is written, while the FIFO is still empty, so it delays no data. The last
entry leaves at edge 32 and the next burst writes its first beat at edge 40,
which leaves the FIFO empty for eight cycles between bursts. A frame of 1,153
words spans 36 slots (1,440 cycles) and the next round's frame starts at
least 2,560 cycles after the previous one, so two frames never share the
FIFO. A two-entry queue
holds the header of each round from its first read until its frame starts.
Assertions in the merge flag a write to a full FIFO and a header sent while
the FIFO holds data or a frame is open.

5 Clocks and modes
==================

The design has two clocks and two modes, listed in the following table.

========= ========== ========== =============================================
Clock     ``func``   ``shift``  Source
========= ========== ========== =============================================
``clk``   833 ps     10 ns      ``clk`` port, west edge
``pclk``  10 ns      10 ns      ``pclk`` port, west edge, asynchronous to
                                ``clk``
========= ========== ========== =============================================

In ``func`` both ``scan_en`` and ``scan_mode`` are held at 0. In ``shift``
``scan_mode`` is held at 1 and ``scan_en`` is left free, with the tester's
budget of the chain inputs (Sections 7.1 and 7.3), so that its tree to every
scan multiplexer and clock-gate test enable is timed at the shift period for
the change between shift and capture. The analysis conditions are given in
the following table.

=================== =========================================================
Item                Value
=================== =========================================================
SS                  0.63 V, 100 C, setup and hold
TT                  PHY clock balance and timing views
FF                  hold
OCV                 5% early and late on cells and nets
Macro derate        10% on macros that have only a typical view
                    (the kit's ``fakeram_256x128`` and
                    ``fakeregfile_128x64`` views)
PHY derate          10% on ``serdes_x4``, whose views repeat one set of
                    figures at every corner
Setup uncertainty   30 ps in both modes
Hold uncertainty    8 ps in both modes
=================== =========================================================

Figures that rest on the typical-only macro models are estimates, including
the bank read cycle, the accumulate loop and every slack through a macro. The
accumulator macro is timed by the kit's own view, with 218 ps from clock to
output before the derate.

The flat timing check times ``scan_en`` in ``shift`` from the top's port
through both levels. Its slacks are given in the following table (run f31).
The setup figure at SS is the worst of every ``shift`` path of the flat
design, and so a lower bound for ``scan_en``. At FF the check passes, and
no setup figure of ``scan_en`` alone is recorded.

====== ===================== =========
Corner Setup                 Hold
====== ===================== =========
SS     at least +3,438.4 ps  +83.5 ps
FF     met                   +23.7 ps
====== ===================== =========

6 Clock plan
============

6.1 Insertion delay
-------------------

Every register and macro clock pin is reached within 595 ps, counted flat
through the partition's clock pin, with at most 100 ps of skew. The clock
enters on the west edge, and a trunk of large buffers runs east along the
crossing to the middle of the die, 1 um below the PHY keep-out (y 124.72 um),
where legalisation leaves its end buffer in place. The banks, the PHY and the
partitions' clock pins are tapped from the tree at the depth each needs. The
insertion budget is split as given in the following table.

================================== ========= =================================
Segment                            SS        Basis
================================== ========= =================================
top tree to a partition clock pin  350 ps    estimate, from the plan
partition tree, pin to registers   200 ps    plan, 130 to 178 ps routed (c2)
total at partition registers       550 ps    limit 595 ps
top registers and bank clock pins  550 ps    balanced to the same
================================== ========= =================================

This leaves 45 ps to the 595 ps limit across the die, 341 um wide. In run
c2 the routed partition reached its registers and macros in 130 to 178 ps at
SS (153 to 205 ps with the derates) and in 80 to 108 ps at FF, with about
51 ps of skew with the derates. Its latest register, at 178 ps, was within
the 200 ps share before the derates and 5 ps over it with them.

The top's clock step aims each partition's clock pin 155 ps ahead of the
mean arrival at the top's own registers. The 155 ps is the plan's figure for
the partition's own tree from its clock pin to its registers, midway between
the shortest and longest path of its abstract. In its sign-off of run c14
the partition reached its registers at a mean of 173.3 ps at SS. The pins
are aimed before the banks and the PHY are tapped, and those taps move the
registers' mean later. In run t18 the top's registers arrived at 482 to
517 ps at SS on placement parasitics, with a mean of 492 ps before the taps
and 497 ps after them, and the partitions' clock pins at 329 to 338 ps,
163 ps ahead of the final mean.

The top's clock step builds the tree with the banks', the PHY's and the
partitions' clock pins held off it, and then taps each of them. Each bank's
clock pin gets a branch buffer beside it, fed through a feed buffer
(``BUFx12f``) placed beside the driver of the tree net that brings the pin
latest without passing the registers' mean arrival by more than 10 ps. The
candidates are the 20 tree nets nearest the pin and every net above the
leaves, because a leaf under a set's banks is often too late once the wire of
85 um or more up to the pin is added. A candidate is taken only where the
branch buffer's input edge stays within 200 ps at SS on placement parasitics,
and one beyond that bound only when no other fits. The feed buffer keeps that
wire off the tapped net, which would otherwise slow every register below it.
Delay stages beside the pin then bring the bank up to the registers' mean
arrival. Each stage is tried as a ``BUFx2`` of the R, L and SL flavours (about
20 ps at SS for R, about half that for SL) and kept in the kind that lands
nearest the mean, and a stage that brings the pin no nearer is removed. In a
trial layout of this top, not recorded as a run, with each bank's branch buffer hung directly on one
of the ten tree nets nearest its pin, the banks' clock pins ended up to 60 ps
after the registers.

The edge bound keeps the branch buffer's input under the slew limit of
320 ps after extraction, and its 200 ps on placement parasitics leave room
for the wire that extraction adds. A bank of ``u_set1`` fed from the root
net at the west end, with no bound, had an input edge of 338 ps at SS and
326 ps at TT at its branch buffer (``clk_bank_buffer_7``) after extraction
(run t16). On the layout of run t18 the latest feed edge was 174 ps on
placement parasitics (bank 3 of ``u_set1``, fed from an upper net), and
sign-off's worst slew on any pin of the top was 157.5 ps at SS, at a bank's
delay stage.

The flat timing check measures the latest arrival and the skew over every
register and macro clock pin of the routed design, counted through the
partitions' clock pins with the derates of the mode. Its figures are given in
the following table (run f31).

====== ========== =======
Corner Insertion  Skew
====== ========== =======
SS     552.9 ps   81.5 ps
TT     414.4 ps   68.4 ps
FF     338.9 ps   74.7 ps
====== ========== =======

The check holds the SS figures to the limits of 595 ps and 100 ps, and the
other corners lie below them. The latest sink is ``u_merge.entry[86]`` (run
f31). Insertion and skew do not depend on the period.

6.2 PHY clock balance
---------------------

The PHY adds 240 ps of internal insertion after its clock pin, and this delay
does not change with corner. Its internal clock must land within 100 ps of the
registers facing it. With ``L`` the lead of those registers over the PHY's
clock pin, ``|L - 240| <= 100``, so ``L`` must lie between 140 and 340 ps at
every corner.

The lead is made of tree buffers, which are faster at FF, so the lead at FF is
a fraction of the lead at SS (0.54 in the plan, about 0.61 as built in run
f9). The facing registers do not arrive together, and their leads spread over
about 30 ps at SS and 12 ps at FF (run f9). The window therefore binds at two
registers: the latest one at SS, whose lead must stay under 340 ps, and the
earliest one at FF, whose lead must stay over 140 ps. The lead is set where
these two margins are about equal.

With ``L`` the mean lead at SS, a fraction ``k`` at FF and the half spreads
``s_SS`` and ``s_FF``, the margins are equal where
``340 - (L + s_SS) = k L - s_FF - 140``. The figures of the built tree of
run f9 (``k`` = 0.61, ``s_SS`` = 15 ps, ``s_FF`` = 6 ps) give ``L`` of about
292 ps at SS and 179 ps at FF, as given in the following table. The figures
are estimates, and TT lies between the two corners.

======================================= ========== ========== ===============
Figure                                  SS         FF         Limit
======================================= ========== ========== ===============
mean lead ``L``                         292 ps     179 ps
latest facing register's lead           307 ps                at most 340 ps
earliest facing register's lead                    173 ps     at least 140 ps
margin to the window                    33 ps      33 ps
======================================= ========== ========== ===============

The top's clock step sets the lead after the tree is built, on placement
parasitics with both corners timed. It taps the PHY's clock pin through a
branch buffer from the trunk net whose lead lies least above the window's
centre. It then adds delay stages below the keep-out while the margin under
340 ps at SS is the smaller of the two, because each stage takes more off the
slow lead than off the fast one. Each stage is tried as a ``BUFx2`` of the R,
L and SL flavours (about 20 ps at SS for R, about half that for SL) and kept
in the kind that leaves ``min(upper margin, lower margin)`` highest. When no
kind raises that minimum, the stage is removed and the step stops.

Both margins are read from late arrivals, as the window is judged. The slow
lead comes from the slow corner's late arrivals, and the fast lead from the
fast corner's late arrivals of each facing register and of the PHY's pin,
which the step reads for each pin at the fast corner alone. Early arrivals
carry the early derate of 0.95 and understate the fast lead. Read from them,
the step of run t18 estimated 24.0 ps over the lower edge at FF where the
routed design had 51.6 ps.

Routing and extraction move the lead from this estimate, so the flat timing
check measures the lead of every facing register at SS, TT and FF on the
flat extracted design, and the check must pass again after every rebuild of
the top's tree. The measured lead is given in the following table (run f31).
It leaves 59.7 ps under the window's top at SS and 48.6 ps over its bottom
at FF.

====== ================= ===============
Corner Lead              Window
====== ================= ===============
SS     266.0 to 280.3 ps 140 to 340 ps
TT     216.8 to 225.2 ps 140 to 340 ps
FF     188.6 to 197.4 ps 140 to 340 ps
====== ================= ===============

6.3 Receive and transmit timing
-------------------------------

Receive data changes no earlier than 300 ps after the edge at the PHY's clock
pin. At a lead of 290 to 300 ps it changes at most about 10 ps after the
capturing edge at SS. The hold check also pays the 8 ps uncertainty, the
register's hold time and the 5% derates on the clock paths, about 35 ps in
all. That figure follows from a lead of 240 ps, which gives 60 ps nominal and
about 25 ps of slack. ``rx_data``, ``rx_valid`` and ``rx_sop`` therefore get
about 60 ps of delay cells before their registers, which leaves about 35 ps of
hold slack at SS. Setup pays for the cells from about 340 ps of slack,
because data is valid 560 ps after the PHY's edge and is captured a period
plus the lead after that edge. At FF the lead shrinks to about 160 ps, and
receive hold has more than 100 ps of slack there.

On the transmit side the PHY needs 200 ps of setup and 60 ps of hold at its
clock pin. With the launching registers 300 ps after that pin at SS, setup
has about 190 ps of slack, and hold at FF has more than 100 ps. The receive
capture registers are held in a strip just under the PHY keep-out, below its
receive pins (Section 8.1).

The figures in this section are the plan's. Sign-off and the flat timing
check time the receive and transmit paths with extracted parasitics together
with the rest of the design. The PHY views repeat one set of figures at every
corner, so these paths carry the PHY derate of Section 5.

Sign-off's figures lie well under the plan's estimates. On the top of run
t24 receive setup had +142.3 ps at SS (``u_framer.rx_word[39]``) and
transmit setup +125.1 ps (``u_merge.tx_data[19]``). The records of run t31
give no figure for these paths alone, and every setup path of that top has
at least +90.9 ps at SS.

7 Port budgets
==============

7.1 Top ports
-------------

The budgets at the top's ports are given in the following table. An input
delay is the time taken outside the top after the launching edge, and an
output delay the time needed outside before the capturing edge. Delays
against ``clk`` and ``pclk`` count from the mean clock arrival at the top's
registers.

=========================== ======= ================ =========== ===========
Port                        Mode    Reference        Max         Min
=========================== ======= ================ =========== ===========
``apb_*`` inputs            func    ``pclk``         4.5 ns      0
``apb_*`` outputs           func    ``pclk``         4.5 ns      0
``tu_sync``                 func    ``clk``          470 ps      0
``tu_sync``                 shift   ``clk``          4.5 ns      0
``scan_in``, ``scan_out``   shift   chain's clock    4.5 ns      0
``scan_in``, ``scan_out``   func    chain's clock    not timed   0
``scan_en``                 shift   ``clk``          4.5 ns      0
``scan_en``                 func    held at 0        not timed   not timed
``scan_mode``               both    held             not timed   not timed
``rst_n``                   both    none             833 ps      not timed
``presetn``                 both    none             10 ns       not timed
=========================== ======= ================ =========== ===========

The APB paths have 5.5 ns inside the top. The scan budgets are 45% of the
chain's clock period, and chains 0 to 18 shift on ``clk`` and chain 19 on
``pclk``. In ``func`` the scan inputs and outputs have false paths for setup
only, and their hold is kept. With ``scan_en`` at 0 no scan flop takes its
chain input, so the chain ports carry no data in that mode. ``scan_mode`` is
held by case analysis in both modes, at 0 in ``func`` and at 1 in ``shift``.
``scan_en`` is held at 0 in ``func`` and is free in ``shift``, where it has the
chain inputs' budget of 4.5 ns, so that sign-off times it to every scan
multiplexer and clock-gate test enable of both levels. In the layout
constraints both are left free, with setup false paths, so that layout repairs
the hold of both inputs of every scan flop.

``rst_n`` and ``presetn`` are asynchronous and reach only their reset
synchronizers and the ``scan_mode`` bypass. Each has an input delay that names
no clock and is bounded to one period of the clock that it resets, with no
hold or removal check. In ``shift`` the bypass takes both straight to 454
registers (run t13), so the tester must hold ``rst_n`` and ``presetn`` high
for the whole pattern.
Sign-off's crossings check lists them for that mode with this reason.

7.2 Sync pulse
--------------

``tu_sync`` is launched in the chip's timing unit by a register on the chip's
balanced clock, which reaches it 595 ps after the clock source at SS, and it
reaches the port within 470 ps of that edge. In sign-off's constraints the
budget counts from the mean clock arrival of the top's registers, as for
every other port, because sign-off's check of the constraints requires every
port budget to count from the level's mean arrival. It rejected a virtual
clock at 595 ps with "tu_sync: [0.1204, 0.5904] ns against the mean clock
arrival at SS" (run t4). The layout's constraints launch ``tu_sync`` from a
virtual clock at the chip's insertion, 595 ps late and 282 ps early, so that
setup and hold repair aim at the same window (Section 15.3). Neither set of
constraints launches it at 0 ps. Against a capture near 475 ps, hold repair
would then add about 480 ps of delay, which silicon, launching at 595 ps,
would see as a pulse arriving after the next capture edge.

The top's registers sit at a mean of about 475 ps at SS, earlier than the
chip's 595 ps, so silicon sees ``tu_sync`` about 120 ps later than sign-off
does. The project's flat timing check therefore times ``tu_sync`` again from a
virtual clock at the chip's insertion, for setup and for hold, one corner in a
session (variable ``TU_SYNC_LAUNCH_PS`` of the top's SDC). At SS the launch
is at 595 ps. The capture edge is then near ``833 + 475 - 30 = 1,278`` ps
against a launch at ``595 + 470 = 1,065`` ps, which leaves about 213 ps less
the capture register's setup and the path inside the top. For hold at SS the
later launch only adds margin.

At FF the chip's insertion is taken as 595 ps scaled by the top's own
fastest branch, the earliest sink at FF over the latest at SS
(``595 x 259.1 / 545.8 = 282`` ps, run f3), and the check times ``tu_sync``
at FF from a virtual clock at 282 ps. A tree like the top's reaches no
register earlier than that at FF, so the check takes the earliest launch that
such a chip makes, which is the bound for hold. The launch must stay at or
under the top's own tree scaled the same way, and the check fails when it is
set later (it fails with 400 ps). On the tree of run f31 the ratio gives
284.3 ps (``595 x 264.2 / 552.9``). TT is timed against the mean arrival
alone.

In that check setup at SS and hold at FF bind, with +27.2 ps and +16.1 ps
on the top of run t31 (run f31).

The path from the port to its capture register ``u_framer.sync_pulse``, with
its delay cells and the window that they fill, is given in Section 15.3.
Under sign-off's constraints, which launch at the mean arrival, it is the
top's worst setup path, with +90.9 ps at SS (run t31).

7.3 Partition ports
-------------------

All four placements share one budget set. Every partition port is registered
next to its pin, and so is the top's end of each partition port. Each
boundary path therefore runs from a register in one level to a register in
the other. Budgets are stated against the mean clock arrival at the
partition's registers.

The partition's side holds a pin buffer and the port register, about 60 ps
with setup at SS. The top's side carries clock-to-output and the route to or
from the wire stage and the dump capture, and in the flat design it also
absorbs up to 100 ps of skew between the levels. The top's side is therefore
given 60% of the period, 500 ps at 833 ps, and the partition keeps
``833 - 500 - 30 = 303`` ps. Synthesis of the partition keeps the mapping at
941 ps (Section 15.2) and applies the same shares there, 565 ps and 346 ps.
Each input is driven by a ``BUFx4`` of the top and each output loads 4 fF.
The budgets are given in the following table.

=============================== ======= =========== =========== ==========
Ports                           Mode    Top side    Partition   Min
                                        (max)       side        (hold)
=============================== ======= =========== =========== ==========
``smp_valid``, ``smp_sof``,     func    500 ps      303 ps      0
``smp_data``, ``rst_n`` (in)
``dmp_valid``, ``dmp_sof``,     func    500 ps      303 ps      0
``dmp_data`` (out)
``scan_in`` (in),               shift   6.0 ns      3.97 ns     0
``scan_out`` (out)
``scan_en`` (in)                shift   6.0 ns      3.97 ns     0
=============================== ======= =========== =========== ==========

The partition's constraints and its sign-off configuration carry the same
60%, and the hand-off carries the budgets of every port, mode and corner as a
generated table beside the partition's views. The partition's abstract also
states the accumulate loop as a minimum period at the clock pin, which the
top's sign-off checks at each partition's clock pin (+16.8 ps at SS in run
t24).

The budgets leave out the skew between the levels. Flat timing with
sign-off's extracted parasitics of both levels is the final check of each
boundary path. It times every path of the flat design, the boundary paths
included. Its worst slacks in ``func`` are given in the following table
(run f31).

====== ============ ==========
Corner Setup        Hold
====== ============ ==========
SS     +20.6 ps     +43.0 ps
TT     +164.9 ps    +27.0 ps
FF     +202.2 ps    +11.8 ps
====== ============ ==========

In ``shift`` the check gives +3,438.4 ps of setup at SS and +11.8 ps of
hold at FF (run f31).

In ``func`` the worst setup path at SS lies in the partitions' accumulate
path. The worst hold path at FF runs from ``scan_in[16]`` at the scan ports'
budget to the scan input of ``u_status.u_overruns.low[15]``, the first flop
of chain 16 (runs t31 and f31). The flat slacks of ``tu_sync`` from the
chip's launch are given in Section 7.2.

7.4 Clock-domain crossings
--------------------------

Paths between ``clk`` and ``pclk`` pass only through the two-flop
synchronizers, the core reset flag, the snapshot handshake and the station
handshake. They are bounded at one core period (833 ps) without the clock
latencies, data path only, and have no hold check. That is less than the
two-flop synchronization time of either receiving domain, and a word held
stable under the four-phase handshake has settled before it is sampled. No
other exception crosses between the clocks.

A read of a ``clk``-domain register crosses by the four-phase snapshot
handshake given in the following table.

============================================== ============= ===============
Path                                           Scheme        Receiving clock
============================================== ============= ===============
request, ``u_apb.request`` to                  two-flop      ``clk``
``u_status.u_request_sync``                    synchronizer
register index ``u_apb.register_index`` to     held under    ``clk``
``u_status.snapshot``                          the request
acknowledge, ``u_status.acknowledge`` to       two-flop      ``pclk``
``u_apb.u_acknowledge_sync``                   synchronizer
snapshot ``u_status.snapshot`` to              held under    ``pclk``
``u_apb.apb_prdata``                           the
                                               acknowledge
============================================== ============= ===============

The register index loads when the read starts, before the request rises.
The snapshot loads at the first ``clk`` edge that sees the synchronized
request with the acknowledge low, and it is then held until the request has
fallen, so the APB side takes it on the synchronized acknowledge while it is
stable. The snapshot never loads while the core is in reset, and the core
reset clears the acknowledge. A request that is already high while the core
is in reset may belong to a read that the APB side still ends on an
acknowledge synchronized before the reset, so the core neither answers it
nor loads the snapshot for it until it has fallen. That read returns its
value from before the reset, and a read that the reset cut earlier ends with
``apb_pslverr`` and read data 0 (*Kasai-XENG interface*, Section 6.2). A
flag in ``u_status`` (``stale``), which the core reset sets and a low
synchronized request clears, gates the acknowledge and the load. The
testbench's run ``test=core_reset`` checks this rule (Section 14).

The station handshake has two synchronizers and one data crossing, given in
the following table.

============================================== ============= ===============
Path                                           Scheme        Receiving clock
============================================== ============= ===============
request, ``u_apb.station_request`` to          two-flop      ``clk``
``u_merge.u_station_request_sync``             synchronizer
acknowledge, ``u_merge.station_acknowledge``   two-flop      ``pclk``
to ``u_apb.u_station_acknowledge_sync``        synchronizer
holding register ``u_apb.station_data`` to     held under    ``clk``
the copy ``u_merge.station_copy``              the request
============================================== ============= ===============

The holding register loads one ``pclk`` cycle (10 ns) before the request
rises, and it loads again only once the request is low and the synchronized
acknowledge is low too. The copy loads at the first ``clk`` edge that sees
the synchronized request, at least two ``clk`` edges after the request
arrives. The seven bits have therefore been stable for more than 10 ns when
they are sampled, against the 833 ps bound of their path. After a core reset
or an APB reset withdraws the request, the core stops sampling within three
``clk`` edges, and the holding register cannot load before the next ``pclk``
edge, so the copy never takes a mix of two numbers (*Kasai-XENG interface*,
Section 6.3).

8 Floorplan
===========

8.1 Top
-------

The top is 3:2 with the PHY centred on the north edge, the corner-turn banks in
a band along the north edge and the four partitions in one row along the south
edge. No top signal crosses the PHY, and over the partitions the top has only
M7, which runs north to south. Every east-west signal therefore passes through
the crossing between the PHY and the partitions. The top's 128 pins are on the
west edge, on M4.

The partition sets the die. Its accumulator macros stand at most three high
(Section 8.2), and the die follows from its height of 103.14 um. The
placement is given in the following table, with coordinates from the die's
lower left corner, as the floorplan scripts compute them from the outlines
of the partition, the PHY and the banks.

======================== ======================= =================================
Item                     Size                    Place
======================== ======================= =================================
die                      341.28 x 226.80 um      ratio 1.505, core inset 2.16 um
                                                 east and west, 1.08 um north and
                                                 south (core x 2.16 to 339.12,
                                                 y 1.08 to 225.72)
``u_phy``                40 x 90 um              x 150.624 to 190.624,
                                                 y 135.72 to 225.72, its centre
                                                 0.016 um west of the core's
                                                 centre
PHY keep-out             10 um on three sides    x 140.624 to 200.624,
                                                 y 125.72 to top
corner-turn banks (8)    16.72 x 84 um each      y 141.696 to 225.696, four each
                                                 side of the keep-out, set 0 west
                                                 in R0 and set 1 east mirrored
bank pin channels        10.8 um                 on the pin side of each bank
``u_corr0`` to           75.168 x 103.14 um      y 1.08 to 104.22, x 4.128,
``u_corr3``              each                    90.096, 176.064 and 262.032, all
                                                 R0, pins north
channels between         10.8 um                 between adjacent partitions
partitions
crossing                 31.5 um                 PHY to partitions, 21.3 um of
                                                 rows under the keep-out
======================== ======================= =================================

The main sizes are derived as follows:

* Height. The partition's 103.14 um, a 30 um crossing, the PHY's 90 um and the
  margins of 1.08 um add up to 225.30 um. Rounded up to the die step of
  2.16 um this gives 226.80 um, and the crossing grows to 31.5 um.
* Width. 1.5 times the height is 340.2 um, which the same step rounds up to
  341.28 um. The die is 77,402 um² at a ratio of 1.505, against the goal of at
  most 80,000 um², which bounds the partition at 395 rows (Section 8.2).
* Width at the south edge. Four partitions and three channels take
  ``4 x 75.168 + 3 x 10.8 = 333.07`` um of the 336.96 um core. The row is
  centred in the core, snapped to the 48 nm macro grid, with the middle
  channel below the PHY, and leaves about 1.9 um at each end.
* Width at the north edge. Each group of four banks with its pin channels takes
  ``4 x (16.72 + 10.8) = 110.08`` um. The two groups and the keep-out take
  280.16 um, centred on the PHY, which leaves about 28 um of rows at each end.
  The APB block and the root of the clock tree use the west end. The top's
  floorplan check holds every APB register and the clock root west of the
  bank band (x 41.34 um) and reports the fill of the rows there, 18.7% on the
  routed top (842 um² of cells in 4,501 um², run t20).
* Crossing. About 420 to 490 east-west signals (an estimate) pass under the
  PHY. Counting only M4 (48 nm pitch) and M6 (64 nm pitch), since M2 serves
  the cells and M8 carries power, the crossing has 36.5 tracks per um. Keeping
  the use at or under half needs ``490 / (0.5 x 36.5) = 27`` um, and the
  31.5 um give 1,150 tracks, of which the signals take 37 to 43%.
* Area. The top's own cells take 17.4% of the 22,372 um² of rows left to
  them on the routed top (3,902 um², floorplan check, run t20). The hold
  buffers of the scan inputs (Section 10) took 389 um² of the rows in run
  t18. The top is bound by wiring, not by area.

Placement regions hold three groups of registers where their timing needs
them:

* Each set's write, read issue and rotation registers, with the selects, are
  held in a band 20 um tall under the set's own banks, on their side of the
  keep-out. Left free, the rotation registers follow their loads toward the
  far partitions, and the bank read cycle then crosses the die.
* The framer's receive capture registers are held in a strip 4 um tall just
  under the PHY keep-out, below the receive pins on the west half of the PHY.
* The top's dump capture registers of each partition are held in a strip 4 um
  tall and 20 um wide in the crossing, above that partition's dump pins.

The rest of the corner-turn logic and the merge sit beside the banks and in
the rows under the keep-out, and the APB logic west of the banks.

The top's 128 pins stand in three groups on the west edge, in the order of
*Kasai-XENG integration notes*, Section 3.2. The 40 scan ports stand at the
foot of the crossing, from 1 to 21 um above the partitions' north edges,
which carry the partitions' scan pins. They do not stand beside the
partition row, because ``u_corr0`` stands 1.97 um from the core's west edge,
which leaves no rows there for the ports' first buffers. The five
core-domain inputs stand above them in the crossing, with ``clk`` where the
trunk starts east, and the APB port beside the logic west of the banks.

Global routing of the top ends with 10 gcell edges over their adjusted
capacity, and detailed routing leaves no violation (run t31). On the layout
of run t18 global routing used 12.5% of the top's tracks overall, and each
edge over its adjusted capacity still had free tracks.

8.2 Partition
-------------

The partition is one rectangle at 54% utilization, counted as cells, taps and
macros over the core, and is routed on M2 to M6. Its ports, their order along
the edge and their shapes are fixed, and sign-off's frozen check keeps them
against release 1.3's routed DEF. Every signal pin lies on the north edge, on
M5, and the sample and dump port registers sit along that edge. The supply
pins are the M6 straps. The 112 signal pins stand in five groups, two M5
tracks (0.096 um) apart within a group (*Kasai-XENG integration notes*,
Section 3.3).

The eight accumulator macros stand at most three high. Six stand in two
columns of three along the west and east edges of the core, with their pins
facing the datapath between the columns. The other two (slices 3 and 7) stand
one above the other on the core's centre line, from its south edge, with the
datapath split around them. The macro's pins are on its west edge, so a macro
whose pins face east is mirrored (MY). The multiply-accumulate datapath is
split into eight slices, one per macro.

The outline is derived in the following table.

=================================== ====================== ===========================
Item                                Value                  Basis
=================================== ====================== ===========================
macro column height                 3 x 33.6 = 100.8 um    ``fakeregfile_128x64`` LEF
column bottom and top               y 1.104 to 101.904 um  first M4 step (48 nm) above
                                                           the core's edge at 1.08 um
core height                         374 rows of 0.27 um,   the fewest rows that hold
                                    y 1.08 to 102.06 um    the column (373 end at
                                                           101.79 um)
die height                          382 rows, 103.14 um    four rows (1.08 um) all
                                                           round
cells, scan twins, taps and macros  3,961 um²              1,489 + 188 + 37 +
                                                           2,247 um² (run c1)
core width at 54%                   72.6 um                3,961 / 0.54 / 100.98
core width                          1,352 sites of         x 1.08 to 74.088 um
                                    0.054 um, 73.008 um
die width                           1,392 sites, 75.168 um 20 sites (1.08 um) each
                                                           side
die                                 75.168 x 103.14 um,    goal at most 7,755 um²
                                    7,752.8 um²
core                                7,372 um²              53.7% at 3,961 um²
=================================== ====================== ===========================

The column height sets the partition's height, and with it the die's
(Section 8.1). Four high (134.4 um) would make the partition
56.538 x 137.16 um and the die 393.12 x 261.36 um (102,746 um²), with the
row of partitions filling only 258.6 um of the 390.96 um core width. Three
high makes the
partition 103.14 um tall at the same area, and the row of four partitions
(333.07 um) then fits the 336.96 um core of the 3:2 die that this height
gives. Two high would make the partition about 69 um tall and 111 um
wide. A row of four of those (about 478 um) would not fit a 3:2 die of that
height (about 289 um wide), so the die would have to grow well beyond 3:2.

The top's die is the partition's height, a crossing of at least 30 um, the
PHY's 90 um and 2.16 um of margins, rounded up to the die step of 2.16 um,
and 1.5 times that height in width, rounded up the same way. The number of
rows therefore bounds the die, as given in the following table.

==== ================= ===================== =========== =================
Rows Partition height  Top die               Top area    Goal 80,000 um²
==== ================= ===================== =========== =================
382  103.14 um         341.28 x 226.80 um    77,402 um²  met
395  106.65 um         343.44 x 228.96 um    78,634 um²  met
396  106.92 um         347.76 x 231.12 um    80,374 um²  missed
==== ================= ===================== =========== =================

The partition has at most 395 rows, and 382 are the fewest that hold three
macros.

The macros are placed as given in the following table, each at its lower left
corner.

================ =========== ========== ======================== ===========
Macro            Orientation x (um)     y (um)                   Pins face
================ =========== ========== ======================== ===========
slices 0, 1, 2   MY          1.080      68.304, 34.704, 1.104    east
slices 4, 5, 6   R0          65.656     68.304, 34.704, 1.104    west
slice 3          R0          33.400     1.104                    west
slice 7          MY          33.336     34.704                   east
================ =========== ========== ======================== ===========

The columns stand at the core's west and east edges. The middle macros stand
on the core's centre line (x 37.584 um), slice 3 from the core's south edge
and slice 7 on top of it up to y 68.304 um. Slice 3's pins face the west
column and slice 7's the east column, each across 23.96 um of rows. Above the
stack the core is free of macros between the columns, from y 68.304 um to its
north edge. The halo is 1 um for placement and 1.08 x 0.54 um for the rows.

Each macro stands where the router reaches its pins cleanly. The pins are
24 nm squares at the pin edge, 24 nm from the ends of the macro's M4 supply
bars, and the router reaches them without error only at some phases of the M5
and M3 tracks. Each macro is therefore moved, in steps of 1 nm, to the nearest
place with the phases that route clean: an M5 track 20 nm in from the pin
edge, and an M3 track 17 nm in for pins on the west edge or 1 nm outside the
edge for pins on the east edge. With an M5 track on the pin edge, the
router's vias landed on the macros' M4 supply bars (1,071 violations, run
c2). With the M3 track 5 nm in, the router left about 900 M4 end-of-line,
spacing and short errors against the supply bars in a trial layout of this
outline, not recorded as a run. The east column therefore ends 72 nm inside the core's east edge,
and slices 3 and 7 stand 4 nm and 68 nm west of the centred place
(x 33.404 um).

The M5 straps stand in pairs of ``VDD`` and ``VSS``, 0.312 um across, every
5.4 um. The via stacks under a pair stand in the way of a macro's pin wires
where the pair runs close in front of its pin edge. The grid script therefore
chooses the straps' offset, in steps of the M5 track pitch (48 nm), as the one
that leaves the most room between the pairs and every macro's pin edge on the
side where its wires leave. A pair may stand over a macro from half a micron
inside its pin edge. The offset is counted as the grid builds it, from the
core's west edge to the centre of the first ``VDD`` strap. It is 1.260 um,
which puts the pairs at x 2.280 + 5.4 k to 2.592 + 5.4 k um and leaves at
least 3.64 um at each of the eight pin edges, as the grid script reports
("Power grid: M5 straps at offset 1.260 um, 3.64 um clear of 8 macro pin
edges").

Two arrangements of the middle macros were placed and compared in run c12,
each as a flow variant of its own with the same netlist, outline, columns,
grid and pins (``make corr-compare``, ``make corr-compare-cts`` and
``make corr-compare-grt``):

* stacked, the arrangement of the table above,
* outward, back to back about the core's centre line and 1.08 um apart, both
  from the core's south edge, slice 3 in R0 at x 28.648 um with its pins west
  and slice 7 in MY at x 38.088 um with its pins east, each facing its column
  across 19.2 um of rows.

The figures are at SS with the layout constraints. They are taken at
placement with ideal clocks and placement parasitics, after the clock tree
and its repair with propagated clocks, and at global route with propagated
clocks and the global routes' parasitics. A slice wire is the connection from
a macro's signal pin to the cells of its own slice, traced through the
buffers and inverters of repair and hold fixing, and its length is the sum of
the half perimeters of the traced nets. A pin whose connection reaches cells
of another slice (an address or control broadcast) is counted apart. The
figures are given in the following table (run c12).

============================================= =========== ===========
Figure                                        Outward     Stacked
============================================= =========== ===========
worst register path, placement                +46.7 ps    +112.5 ps
worst register path, after the clock tree     +28.6 ps    +95.4 ps
worst accumulate loop path, global route      +35.3 ps    +93.0 ps
traced slice wires, total                     10,564 um   12,611 um
longest traced slice wire                     29.9 um     32.4 um
global route use, all layers                  16.31%      16.68%
============================================= =========== ===========

At placement and after the tree the worst register path of both
arrangements is in the accumulate loop. At global route the outward
arrangement's worst loop path ends in slice 7, and its worst path of all is an
operand path of the multiply-accumulate array (``u_mac``) at +27.6 ps. The
outward arrangement's traced slice wires are about 16 to 19% shorter in sum.
The stacked arrangement's global route uses 13.5% of M6 and leaves 2 overflows
on one gcell edge (run c12). The routed partition ends global routing with no
edge over its capacity, and detailed routing leaves no violation (run c26).
On the layout of run c14 global routing used 16.6% of the tracks (13.4% on
M6).

The stacked arrangement is the one built. At global route it keeps about
58 ps more slack in the accumulate loop than the outward one, and the loop is
the partition's binding timing margin. The longer slice wires of the stacked
arrangement cost some area and power, but no timing.

The comparison times the built tree with propagated clocks and goes on to
global route, because with ideal clocks on placement parasitics alone the
order of the two arrangements changed between runs. In the comparison of
commit 698eb0b the outward arrangement led, with a worst path of +85.9 ps
against +80.1 ps at placement, and in a run before it the stacked one led,
with slice 7's loop at +84.7 ps against +46.2 ps. In run c12 the stacked
arrangement leads at all three stages.

The routed partition takes 56.8% of its core, with 1,899.0 um² of cells (run
c24), 40 um² of taps (run c14) and 2,247 um² of macros in 7,372 um². The
floorplan check passes on the routed database (run c14). Its middle-macro
target requires the two middle macros stacked on the core's
centre line within 0.1 um, slice 3 from the south edge in R0 with its pins
west and slice 7 above it in MY with its pins east. It reads -0.004 um and
-0.068 um off the centre line, and it fails on a planted fault that mirrors
the upper macro, which the orientation target of the columns alone does not
catch. The partition's worst setup path lies in its accumulate path, with
+20.6 ps at SS in sign-off (run c26). How the partition closes at 833 ps is
described in Section 15.2.

9 Power
=======

9.1 Grid
--------

Core ``VDD`` and ``VSS`` are 0.7 V. The supply nets and their layers, as built
by the grid scripts of each level, are given in the following table.

=========== ========= ============================================ =================
Net         Level     Layers                                       Fed from
=========== ========= ============================================ =================
VDD, VSS    partition M1 and M2 rails, M5 and M6 straps at         the top, through
                      5.4 um, pins M6                              M7
VDD, VSS    top       M1 and M2 rails, M5 and M6 straps at 5.4 um, bumps on M9
                      M7 straps every 5.4 um per net (2.7 um over
                      the partitions, Section 15.4), M8 straps
                      1.4 um wide every 4.8 um per net, M9 straps
                      1.6 um wide every 19.2 um per net
VDDA        top       M9 straps over the PHY's own ``VDDA``        four bumps of its
                      columns                                      own
=========== ========= ============================================ =================

The M9 straps take the phase, pitch and width of the PHY's own ``VDD`` and
``VSS`` columns, and each strap that lines up with a column is continued into
it. ``VDDA`` has no other wire and is never joined to ``VDD``. The banks join
the M5 straps from their M4 pins, and the partitions join the M7 straps from
their M6 pins. The partition's M5 straps take the offset of Section 8.2.

The top's worst drop lies at the partitions' M6 pins, between the M7
straps. The M7 straps stand every 5.4 um per net because with the straps
10.8 um apart per net sign-off's power and IR checks put the worst node in
the middle of ``u_corr2``, with the banks at the power of Section 9.2 (run
t6). About 10 of its 13.7 mV on ``VSS`` fell along the partition's 0.288 um
M6 pin between two M7 straps, and with the partitions at 48.18 mW the drop
would have passed the top's 2%. Over each partition the M7 straps stand
every 2.7 um per net, because the partitions draw more current at 833 ps
(Section 15.4).

The M8 straps stand every 4.8 um per net. With M8 straps every 9.6 um per
net the top's sign-off read 2.14% (15.0 mV) on ``VSS`` at the centre of
``u_corr2``, over the top's 2%, with all four partitions between 1.81% and
2.14% (run t15). A partition's current climbs from its M6 pins through the
M7 straps to the nearest M8 strap of its net. With M8 straps every 9.6 um per
net that climb runs up to 4.8 um along M7, and with 4.8 um per net up to
2.4 um, which halves the resistance of that run, and each partition's height
holds 21 or 22 M8 straps of each net instead of 10 or 11. M8 carries no
signal, so the denser straps cost no routing.

The kit's LEF requires 1.0 um between M8 wires of 1.0 um width or more over a
parallel run of 1.8 um or more. At 4.8 um a net, straps 1.6 um wide stand
0.8 um apart, and the router reported 130 spacing violations between the
``VDD`` and ``VSS`` straps (run t17). The straps are therefore 1.4 um wide
with 1.0 um between them, at the same pitch. Sign-off's rule check counts the
matching rule (M8.S.8) among those that stock blocks break and does not
judge it, so the router's report is the check of this rule (Section 12).
The router reports no violation on the top (run t31). On the layout of run
t18 sign-off's rule check found no M8.S.8 marker in the 161 of 805 windows
that it runs.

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

On the die of 0.0774 mm² the macros alone give 3.0 W/mm². The bumps of
Section 9.3 are planned for a die of 4 to 5 W/mm² with the logic.

The bank's Liberty view gives 3.0 mW on the workload, and sign-off adds
6.0 mW to each bank, so the banks are judged at the 9 mW of the table above.
The kit's view of the accumulator macro gives 5.86 to 5.87 mW on the workload
(run c8), above the specified 5 mW. Sign-off takes no negative addition, so
the accumulator macros are judged at their view's own power, which is the
conservative side for the drop. Sign-off's power check on the workload at
TT then gives 62.04 mW for one partition (run c26) and 329.2 mW for the
whole top, partitions included (run t31). The bank figure is the specified
one, not measured, so the power and the IR drop of Section 9.3 are
estimates.

9.3 Bumps
---------

On this kit a 50 um bump pitch at 1.6 W/mm² gives a 2.7% drop with one
feed point per bump, and 1.3% with the feed points spread over a 16 um pad.
Static drop grows with the current of a bump, which is the power density
times the area that the bump serves. The figures below scale the kit's
figures in that way, and the whole drop is charged to the top's 2% share.

Each rail's bumps stand on every M9 strap of that rail, 19.2 um apart, and
every 28.8 um along it, so each bump serves 553 um². The ``VSS`` rows are
offset from the ``VDD`` rows by 14.4 um, and the pads are 20 um long on the
strap. The figures are given in the following table.

=================== ============= =========== ===========
Density             Area a bump   Pad points  One point
=================== ============= =========== ===========
1.6 W/mm²           2,500 um²     1.3%        2.7%
5 W/mm²             2,500 um²     4.1%        8.4%
5 W/mm²             921.6 um²     1.5%        3.1%
5 W/mm²             553 um²       0.9%        1.9%
=================== ============= =========== ===========

The bumps stand 28.8 um apart along a strap, not 48 um. With bumps every
48 um (921.6 um² a bump, an estimated 1.5%) sign-off's IR check measured
2.05% on ``VDD`` and 2.38% on ``VSS``, worst over the partitions, against the
top's 2% (run t4), so the scaling from the kit's figure underestimates the
drop by more than a factor of 1.3.

The grid scripts place 113 ``VDD``, 113 ``VSS`` and 4 ``VDDA`` bumps (run
t20). Of the 17 M9 straps of each core net, the 15 that run the core's full height carry seven bumps
each, and the two that run into the PHY's columns carry four.

The M9 straps keep the phase of the PHY's columns, so the die's ends do not
fall on a strap. The westmost ``VDD`` strap stands at x 20.224 um and the
eastmost ``VSS`` strap at x 321.024 um, about 18 um from the core's edges, so
the bumps on those two straps serve more area than the 553 um² of the others.
The west end of ``u_corr0`` lies up to about 16 um from a ``VDD`` strap and
the east end of ``u_corr3`` up to about 16 um from a ``VSS`` strap, while the
rest of the partition row lies within about 10 um of a strap of each net. The
end partitions may therefore see a larger drop than the middle ones, and the
worst node of sign-off's IR check is read for all four partitions (Section
15.4). Sign-off draws each partition's current at the partition's centre, so
each worst node lies there.

The ``VDDA`` bumps stand two on each ``VDDA`` strap, one bump row (28.8 um)
apart and centred on the PHY. The PHY's 60 mA is taken at its middle, so the
strap from the bumps to there carries all of it. Sign-off solves ``VDDA`` only
at the PHY view's own power, 46 uW (run t10), so the project's analog supply
check (``make check-vdda``) solves it at 60 mA on the routed top. The bumps
are centred one bump row apart because with the bumps a quarter of the
PHY's height from its ends that check gave 3.44%, over the 2% share, on the
routed top of commit 3e1c88a, whose straps and bumps are those of run t8.
With one bump of four the check reads 4.95% and fails, as it must
(sign-off's fault ``vdda_one_bump``, run t10).

The measured drop on this grid, with the M7 straps of Section 9.1 and at the
workload's power of Section 9.2, is given in the following table.

========================= ====== ============================ ======
Net and level             Share  Drop                         Run
========================= ====== ============================ ======
``VDD``, top              2%     0.95%, ``u_corr3``           t31
``VSS``, top              2%     1.40%, ``u_corr0``           t31
``VDDA``, at 60 mA        2%     1.29%                        f31
``VDDA``, at 46 uW        2%     0.001%                       t18
``VDD``, partition        1%     0.81%                        c26
``VSS``, partition        1%     0.74%                        c26
========================= ====== ============================ ======

Every net is within its share. The sums of the drops of the two levels,
against the 3% of each core rail, are given in Section 15.4.

10 Scan
=======

Scan is full. Every flop but the nine of the reset synchronizers and the
spare asynchronous-reset flop of Section 16.3 is an ASAP7 ``SDFH`` scan flop
(QN output only), swapped in by a database script after the floorplan and
stitched by location after a first global placement. The reset synchronizers
need an asynchronous reset, which no scan flop has, so they stay plain
``DFFASRHQN`` flops off the chains. The two flops of each two-flop
synchronizer stand next to each other inside a chain, never at its end.
Functional flops use a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset. Reset synchronizers are bypassed by ``scan_mode``.
Clock gates are ICG cells behind one wrapper, with ``SE`` on ``scan_en``.
They gate the corner-turn write, rotation and wire-stage registers, the
multiply-accumulate pipeline between samples, the dump register and each
merge FIFO entry. Each chain has one clock, and in ``shift`` both clocks run
at 10 ns. ``scan_en`` gets a buffer tree. The stitch puts a buffer at every
scan input and output.

The chains are listed in the following table. Each holds at most 1,500 flops.
The stitch splits the partition's 2,582 flops by count into chains of 645,
646, 645 and 646 flops, and the spare stage stitches the spare flops in
(Section 16.4).

============== ======== ========================================= ========================
Chains         Clock    Flops                                     Top ports
============== ======== ========================================= ========================
0 to 15        ``clk``  chain ``4p + k`` is chain ``k`` of        ``scan_in[15:0]``,
                        ``u_corr<p>``, 645, 648, 649 and 647      ``scan_out[15:0]``
                        flops for ``k`` = 0 to 3 (run c24)
16 to 18       ``clk``  the top's ``clk`` flops, 1,070, 1,064     ``scan_in[18:16]``,
                        and 1,064 (run t31)                       ``scan_out[18:16]``
19             ``pclk`` the top's ``pclk`` flops, 67 (run t31)    ``scan_in[19]``,
                                                                  ``scan_out[19]``
============== ======== ========================================= ========================

The top therefore has 20 ``scan_in`` and 20 ``scan_out`` ports, and each
partition has four of each. The partition's floorplan check passes its scan
targets on the routed database (four chains, every scan flop on a chain with
its ``SE`` on ``scan_en``, no synchronizer's first stage at a chain's end,
run c14). The project's scan-shift check shifts a pattern through the
partition's four chains and through all 20 chains of the routed top, and
finds each ``scan_out`` known after exactly its chain length with no wrong
bit (run f31). Shift timing at 10 ns, ``scan_en`` included, is given in
Section 7.3.

Hold repair keeps 20 ps in hand at both levels. At the top each scan input
(``SI`` pin) also keeps a larger hold margin at FF, set by region of the die
before routing and checked again on the routed top (Section 15.5). The top's
clock step inserts a ``BUFx2`` in front of every ``SI`` pin under that margin,
in up to three rounds on placement parasitics. Their count on the current
top is given in Section 15.5.

The shift paths have no logic between flops, and routing takes hold from
them. With 20 ps for every path, the worst hold of the top was +1.6 ps at FF,
on a scan path from ``u_merge.tx_data[31]`` to ``u_merge.entry[156]`` whose
capture flop sits behind a gated leaf 36 ps later, after the shift paths had
lost up to 19 ps from global route to extraction (run t16). Only the scan
inputs get the larger margin, because a delay on an ``SI`` pin costs no
functional setup and shift has microseconds to spare. A trial layout with
40 ps for every path kept +27.6 ps of hold at FF, but put two hold buffers
on ``tu_sync`` and left it +25.9 ps of flat setup at SS. That layout was not
recorded as a run.

The top's repair also keeps a setup margin of 75 ps. Hold repair puts no
buffer where a path's setup would fall under it, and setup repair aims at it
too. Hold repair alone lets a path's setup fall to 0. On the layout of run
t18, repaired without the margin, it put two hold buffers on ``tu_sync`` and
two on the path to ``u_merge.tx_data[20]``, the worst setup paths of the
flat design and of the top. The two on the latter held 59.4 ps of hold at FF
once routed, 39 ps more than the margin, and took 63.2 ps of its setup at
SS. The margin is counted in the layout's constraints, which launch
``tu_sync`` from the chip's tree (Section 7.2), and the cells of the
``tu_sync`` path are kept from repair (Section 15.3).

11 Sizes
========

The planned sizes, the locked ceilings and the synthesized sizes are given in
the following table.

================ ======== ========= ======================== =======================
Level            Planned  Locked    Macros                   Synthesized cells
                 cells    ceiling
================ ======== ========= ======================== =======================
``xeng_corr``    25,000   50,000    8 ``fakeregfile_128x64`` 9,717 (run c26)
``xeng_top``     14,000   28,000    8 ``fakeram_256x128``,   8,981 (run t31)
                                    ``u_phy`` (black box)
whole design     114,000            40 SRAM macros           47,849 (four of run
                                                             c26 and run t31)
================ ======== ========= ======================== =======================

The partition's first synthesis has 1,489 um² of cells and 2,247 um² of
macros (run c1). It is smaller than the plan because the sample staging, the
16 multipliers of 4-bit operands and the eight accumulator slices are all
that the function needs, and no cell was added to reach the planned size.
The partition is synthesized with the mapping at 941 ps, and only its layout
is timed at 833 ps (Section 15.2). The top is synthesized at 833 ps against
the partition's abstract.

The outlines and their goals are derived in Sections 8.1 and 8.2.

The locked figure is a ceiling at twice the plan, because synthesis settings
alone move the count by half. The size check admits 1.5 times the ceiling,
three times the plan. The partition's utilization, measured by the floorplan
check script, is the check that catches a netlist that outgrows its outline.
SLVT cells are at most 28% of the cells at each level. On the layouts of
runs c26 and t31 they are 5.74% of the partition's cells, 15.36% of the
top's own cells and 9.26% of the flat design's (run f31).

12 Known risks and weaknesses
=============================

The known risks and weaknesses of the design are listed below, each with its
current figure and the run that made it. The current layouts are those of
runs c26 (partition) and t31 (top), and the project's own checks on them are
run f31.

* Both macro types have the kit's typical-only timing views, timed with the
  macro derate of Section 5, so every slack through an accumulator macro or
  a corner-turn bank is an estimate. The worst setup path of the partition,
  and with it that of the flat design, is an accumulate path through the
  macros (Section 16.6).
* The partition's pins stand at release 1.2's places, which the drop-in
  requires, and this costs setup margin in the accumulate loop. A layout at
  833 ps with its pins left to the pin placer had +85.8 ps at SS (run c18),
  against the worst setup of the layout with the fixed pins in Section
  16.6.
* The stacked arrangement of the partition's middle macros was chosen on the
  accumulate loop's slack at global route, +93.0 ps against +35.3 ps for the
  outward arrangement (run c12, Section 8.2). The outward arrangement has not
  been routed, so no routed figure compares the two.
* Hold at FF keeps less than 20 ps at both levels (Section 16.6). The worst
  hold path of the top and of the flat design runs from ``scan_in[16]``, at
  the scan ports' budget, to the first flop of chain 16
  (``u_status.u_overruns.low[15]``, run t31). Routing can take more than
  20 ps from a shift path (Section 15.5), and the routed ECO stage repairs a
  scan input only up to 6 ps on the flow's extraction.
* The top's scan inputs in the partition row keep a hold margin of 40 ps
  before routing that no layout has measured, because no scan flop stands in
  that row (run t24, Section 15.5).
* The top's scan-input hold buffers (Section 15.5) add cells and area, and
  they toggle in ``func`` too, since the chain wires carry the flops'
  outputs. Sign-off's power check counts them in the top's power (Section
  15.4).
* The top's repair keeps a setup margin of 75 ps (Section 10), which is
  counted on the flow's estimate after global route and is not a bound on
  the signed-off slack. Setup repair against that margin sets the top's SLVT
  share, which is under the limit of 28% (Section 11).
* ``tu_sync`` has a narrow window from the chip's launch (Section 15.3), and
  its margins on the current top are given in Section 7.2. The clock step sets the path on placement
  estimates, routing moves it, and the routed ECO stage trims it by
  threshold on the flow's extraction, which differs from sign-off's on this
  path. After that stage the flow's extraction read
  +23.8 ps of setup and +22.3 ps of hold (run t24), where the flat check read
  +28.7 ps and +18.0 ps (run f24). A layout whose routing moves the window
  further than threshold changes can recover needs new delay cells.
* The layout session reads a hold miss on ``tu_sync`` at SS that the chip
  does not have, and hold repair leaves the path alone only because its
  setup is under the repair's setup margin (Section 15.3). The flow's own
  hold reports show the miss.
* Hold on ``tu_sync`` at FF is checked against a launch at 282 ps, which lies
  2.3 ps under the chip's 595 ps scaled by the top's own tree, 284.3 ps on
  the current top (run f31). A chip tree that is relatively faster at FF
  than the top's is not covered. At TT the path is checked against the top's
  mean arrival alone.
* The PHY paths keep far less setup slack than the plan's estimates, and
  the current top's slacks on them were not recorded apart (Section 6.3).
* The PHY clock-pin lead is set on placement parasitics (Section 6.2), and
  routing moves it. The current top leaves 59.7 ps under the window's top at
  SS and 48.6 ps over its bottom at FF (run f31). Receive hold also rests on
  the delay cells before the receive registers, which repair must not
  remove.
* The flat skew is 81.5 ps at SS, 68.4 ps at TT and 74.7 ps at FF against the
  limit of 100 ps, and the flat insertion 552.9 ps at SS against the limit
  of 595 ps, with its latest sink at ``u_merge.entry[86]`` (run f31).
* In the partition's dump and adder regions and at the top's east end every
  nearby leaf is gated, so the spare flops there hang on ungated leaves far
  from their drivers. In the partition ``spare_dump_0`` and
  ``spare_adders_0`` stand 47.7 um and 50.6 um from theirs (run c24), and at
  the top ``spare_set1_0_flop0`` and ``spare_merge_1_flop0`` 28.5 um and
  45.1 um (run t31). They set the clock
  slew at TT, 41.8 ps in the partition at ``spare_adders_0_flop0`` (run c24)
  and 44.4 ps at the top at ``spare_set1_0_flop0`` (run t31), against the
  limit of 60 ps. A change that takes one of them gets a register about
  5 ps later than its neighbours.
* The spare stage routes again every leaf that takes a spare flop, which
  moves the clocks of that leaf's other flops. In the partition the largest
  move against release 1.3's layout is +6.12 ps at SS, at
  ``u_sample.buffer`` (run c24). The top of run t31 is placed and clocked
  from its synthesis, so its clock arrivals are judged by sign-off and the
  flat checks against their limits and were not compared register by
  register with release 1.4's top.
* A bank's clock feed is chosen within an input edge of 200 ps on placement
  parasitics (Section 6.1), and a feed beyond that bound is still taken when
  no other fits. On the top of run t20 the latest feed edge is 174 ps on
  placement parasitics and sign-off's worst slew on any pin is 159.0 ps.
* The throughput margin of 0.19% (Section 2) and the set-release margin of
  5 cycles at the densest arrival (Section 4.1) allow no idle cycle and no
  added read or write latency. The workload run measures 119.93 Msamples/s
  against the goal of 119.7 (runs c26 and t31).
* The die's height has 1.5 um to spare over the partition, the crossing and
  the PHY (Section 8.1). A partition more than five rows taller grows the die
  by a step, and one of more than 395 rows puts it over the goal of
  80,000 um² (Section 8.2).
* The power and the IR drops are estimates. The accumulator macros are judged
  at their view's own power, above the specified 5 mW, and the banks at the
  specified 9 mW over their view, which is not a measurement (Section 9.2).
* Sign-off's IR check draws each partition's current at the partition's
  centre node, so the top's drop inside a partition is that of one central
  load, not of the partition's own current map. The worst nodes of the two
  levels lie at different places, so their sums are a bound and not a
  measured figure (Section 15.4). The ``VDDA`` drop models the PHY as one
  load at its centre.
* The top's M7 straps over the partitions were designed on an estimate made
  before routing (Section 15.4).
* The top's M9 straps leave about 18 um between the core's west edge and the
  first ``VDD`` strap and between the last ``VSS`` strap and the core's east
  edge (Section 9.3). The worst ``VSS`` node lies in the end partition
  ``u_corr0`` (run t31, Section 15.4), and a current map that puts more of a
  partition's current toward its outer edge would raise the end partitions'
  drop.
* Sign-off solves ``VDDA`` at the PHY view's own power (Section 9.3), so the
  drop at the specified 60 mA is measured only by the project's own check
  (Section 15.4).
* Sign-off's rule check does not judge the M8 spacing rule of Section 9.1,
  so only the router's report shows that the top's supply straps keep it.
  The router reports no violation on the current top (run t31).
* The PHY's data sheet gives its windows in picoseconds and no maximum
  clock. Its parallel side at 1.2 GHz is a condition that the analog team
  must confirm (Section 15.1).
* The four-edge bound from a bank read to the partition's input register is
  held by the assertion ``beat_latency`` on the RTL in every run. On the
  netlists it rests on their proved equivalence with the RTL (sign-off's
  proof at the top, the project's own proof of the partition's final
  netlist), because the bench's port checks do not see one extra cycle on
  that path and sign-off's design check bars a bench that reaches inside the
  design.
* Sign-off's equivalence check of the partition's final netlist settles 192
  of its 8,955 compare points, bits of the multiplier's products, by 20,000
  random cycles and not by a proof (run c26). The project's own proof of
  that netlist holds them all (run f31).
* The hand-off timing check compares SS and FF only, not TT. It finds 24 of
  24 figures within 0.5 ps (run f31).
* Some mutants survive within the bars. The partition's checks catch 29 of
  30, and 18 of 20 in control (run c26), and the top's 29 of 30, and 19 of
  20 in control (run t31). The partition's survivors are an accumulator read enable held
  on, which only adds reads that nothing uses, the reset of the dump-valid
  output register and the valid qualifier of the last beat (run c21). At the
  top the survivors are the same read enable and the write enable of entry
  1's round bit in the merge's header queue (run t26), and run t31 names the
  round bit again. That bit always equals the entry's index, so it is a
  redundancy of the RTL (*Kasai-XENG design review*, Section 9, TB-3).
* In ``shift`` the reset synchronizers are bypassed, and ``rst_n`` and
  ``presetn`` reach registers directly (Section 7.1). That crossing rests on
  the tester holding both high for the whole pattern. Sign-off lists it with
  its reason and does not verify it.
* No register shows the valid flag of the core's copy of STATION. Software
  knows that the core has the number only from the end of its STATION
  write, and after ``presetn`` STATION reads 0 while the headers still carry
  the last number with the flag at 1 (*Kasai-XENG interface*, Section 6.3).
  Receivers read the flag.
* That no STATION request rises while ``STATE.core_in_reset`` is 1 rests on
  the RTL's load condition and is not asserted in the bench, which sees the
  ports alone.
* The testbench's runs at 0.80, 0.941 and 1.00 ns use the four-state
  simulator, and sign-off runs the testbench at 833 ps only, in its own
  simulator. At 0.80 and 1.00 ns the STATION run reaches its goal only
  after core resets that move the slot grid, two and three in run p2
  (Section 14).
* Sign-off's frozen check counts no fill cell, so the fillers removed for
  the spares are checked only against the spare stage's own lists, by
  sign-off's check of the rebuilt files (Section 16.5).
* A region of spares is split into parts by cell count along one axis, so a
  part's centroid can fall between two groups of its logic. The clusters
  stand within 6.4 um of their parts' centroids in the partition (run c24)
  and within 0.7 um at the top (run t31).
* The metal-only change method of Section 16.7 has not been run.

13 Releases
===========

The releases and the head of the branch are given in the following table.
Each release was signed off at the release bars by a release run from a
clean clone of its commit.

======= ======= ====== ======================================== ================ ====================
Release Commit  Core   Content                                  Release runs     Built again by
                period
======= ======= ====== ======================================== ================ ====================
1.0     19923db 941 ps first release                            c9, t11, f10     ``make release-1.1``
1.1     682cc9f 941 ps the station number (STATION), added as a c11, t14, f12    ``make release-1.1``
                       functional ECO on release 1.0's routed
                       top, with release 1.0's partition
1.2     a432df4 941 ps the smaller outlines of both levels      c16, t21, f21    ``make release-1.2``
                       (Section 8), the 1.0625 GHz part
1.3     08a0f15 833 ps the 1.2 GHz grade (Section 15)           c22, t27, f27    ``make release-1.3``
1.4     bcd4efe 833 ps spare cells in the base layers of both   c25, t30, f30    ``make release-1.4``
                       levels (Section 16)
head    54b8880 833 ps release 1.4 with the snapshot handshake  none, signed off not released
                       fix of Section 7.4, the partition's      in runs c26,
                       layout release 1.4's and the top laid    t31 and f31
                       out again from its synthesis
======= ======= ====== ======================================== ================ ====================

The head is signed off at both levels with its figures recorded, and every
own check passes on its layouts (Section 16.6), but it has had no release
run. Its layouts and figures come from commit 54b8880, and the commits after
it change documents and run records only.

A release is built again by its target, which clones this repository at the
release commit into a folder of its own under the build folder, builds the
layouts there and compares them with the checksums of the release run
(``release/release-1.4.sha256`` for release 1.4, and so on). The files
compared are the top's synthesized netlist and the final database, DEF and
netlist of each level, except that release 1.1 lists the partition's
database and DEF alone. A file that differs stops the target with an error.
``make release-1.1`` builds release 1.0 from its own commit as the start of
release 1.1's ECO. A plain archive of a commit does not build, because that
build takes release 1.0 from the clone's history. Each release commit holds
the same targets for the releases before it. To sign a release off again,
its commit is cloned and ``make signoff`` is run there with the release
bars (``SIGNOFF_ARGS=--release``).

Release 1.3's routed DEFs are the start of sign-off's frozen checks of both
levels. ``make signoff`` builds release 1.3 beside the current layouts and
lists it among the failed steps when its build or its checksums fail. The
partition's check keeps the placement, ports, pin shapes and outline, so
that no cell of release 1.3's partition moves, changes size or is removed.
The top's check keeps the ports, pin shapes and outline alone, because the
top is placed again from its synthesis.

14 Testbench at any core period
===============================

The testbench takes the core period from ``+period_ns`` and must reach its
goals at any period from 0.80 to 1.00 ns, with ``pclk`` at the
specification's 100 MHz, asynchronous to ``clk``. Every run of the top's
testbench passes at 0.80, 0.833, 0.941 and 1.00 ns (``make bench-periods``,
run p3).

Headers rise on the reader's slot grid, every 40 edges from the core's
release, and a STATION write moves its load by whole ``pclk`` periods. The
offsets of the load from a header's ``tx_sop`` rise that a write can reach
therefore follow the grid's phase against ``pclk``, which hardly moves at
833 ps (12.005 edges a period) and never moves at 1.00 ns (10 edges). The
STATION run's plan is the following:

* Every block of traffic starts a whole number of slots after the first, so
  that each header's rise is predicted exactly from its block's place in the
  queue and a reference header after the release.
* Before each block the plan chooses 0 to 2 idle slots and which of the
  block's two headers the write takes, so that the load lands at the offset
  of -1, 0, +1, -2 or +2 met least, the goal's first.
* Where no missing offset of the goal can be reached from the next three
  blocks, a core reset released at a chosen edge moves the grid.
* The run makes 16 writes, and up to 32 while an offset of the goal is
  missing, within a limit of 250 us.

``make bench-periods-bad`` makes the goal unreachable and must see the
check fail.

Times in ns that name a phase are taken from the ``clk`` or ``pclk``
period, or checked at run time against the phase that they name. The
throughput floor of the workload run is taken per cycle, 99.75 samples in
a thousand cycles, which is 106.0 Msamples/s at 941 ps and 119.74 at
833 ps.

The run ``test=core_reset`` reads MALFORMED 32 times across ``rst_n``
pulses of 3 and 200 ``clk`` cycles that fall 13 to 41 ns after the edge
that sees the setup phase. Each read must end with its value from before
the reset or with ``apb_pslverr`` and 0 (Section 7.4).

15 Closure at 833 ps
====================

15.1 The 1.2 GHz grade
----------------------

The design runs ``clk`` at 833 ps (1.2 GHz). It is a drop-in part for
release 1.2, the 1.0625 GHz part at 941 ps. Both levels keep release 1.2's
outlines, ports, pin order and pin shapes, and the top keeps its die of
341.28 x 226.80 um. The other targets are 5% OCV at SS, hold at SS and FF,
30 ps of setup and 8 ps of hold uncertainty, at most 595 ps of insertion
and 100 ps of skew, the PHY lead of 140 to 340 ps at every corner, APB at
100 MHz with 4.5 ns budgets, the ``tu_sync`` budget of 470 ps, scan shift
at 10 ns, at most 28% SLVT cells, the IR shares of Section 9.2 and 54%
utilization in the partition. The throughput at 833 ps is derived in
Section 2.

The PHY's data sheet states its windows in picoseconds and gives no maximum
clock. The grade takes the PHY's parallel side at 1.2 GHz with the same
windows, and the analog team must confirm this (*Kasai-XENG integration
notes*, Section 13).

15.2 Partition at 833 ps
------------------------

The partition's outline is frozen, so the placed utilization must stay at
about 54% (53.7% by the derivation of Section 8.2) within the band of the
floorplan check, which fails a netlist that does not fit. In the core of
7,372 um² one point of utilization is 74 um², about 4% of the partition's
logic. At 833 ps the accumulate loop of slice 7, from the product register
``u_mac.product[270]`` through the accumulate adder to
``g_slice[7].u_slice.write_data[46]``, misses setup by 2.4 ps at SS without
threshold swaps (run c17). The levers to close it are ordered as given in
the following table, each to be used only where the one before it cannot
close the loop.

===== ================================= ================================= =======
Lever Change                            Reason for its place              Applied
===== ================================= ================================= =======
1     threshold swaps on the loop       no cost in area, and the          yes
                                        partition's SLVT share (Section
                                        11) is far under the 28%
                                        allowed
2     synthesis at 833 ps, only for     a new mapping moves the area of   no
      the path groups that swaps        every cell
      cannot close
3     placement of the write side, the  keeps the netlist and its area    no
      sums' wires to the macros (at
      most about 34 um)
4     the adder's structure in the      an RTL change, kept to the read,  no
      RTL                               add and write order of Section
                                        3.2
===== ================================= ================================= =======

The first lever closes the loop. Synthesis keeps the mapping at 941 ps, so
the netlist is release 1.2's bit for bit, and placement, the
clock tree, repair and sign-off time the partition at 833 ps. Setup repair
only swaps threshold flavours, and after the clock tree it aims about 1% of
the period past zero, as room for the wires that routing adds. The worst
setup slack at SS at each stage of the partition's layout is given in the
following table (run c19).

======================== =============== =============== =============
Stage                    Before repair   After repair    Cells swapped
======================== =============== =============== =============
global placement         +44.2 ps
after the clock tree     +13.0 ps        +17.0 ps        936
global route             +11.7 ps        +9.0 ps         141
======================== =============== =============== =============

Global placement times ideal clocks, and its worst path there is the scan
output ``scan_out[1]``, with the loop at +95.0 ps. The routed partition's
worst setup path at SS runs in slice 3 from ``read_data[32]`` to
``write_data[47]``, and from ``u_mac.product[270]`` the worst path to slice
7's ``write_data[47]`` keeps +26.8 ps (run c19). The sign-off figures of
the partition with its spares are given in Section 16.6.

The partition's pins must keep their shapes for the drop-in. They are
therefore placed from release 1.2's routed DEF (run c16) by a generated pin
script (``flow/xeng_corr/pins_frozen.tcl``, written by
``flow/xeng_corr/freeze_pins.py``). In a layout with its pins left to the
pin placer, 67 pins stood about 1 um from those places, which sign-off's
frozen check fails (run c18).

The abstract (the LEF and the Liberty views at SS, TT and FF, each corner
written in a session of its own) is built from this layout at 833 ps, so
that the top times the partition's ports (Section 7.3) and its internal
minimum period at 833 ps, which the top meets at every partition's clock
pin (Section 7.3). An abstract of release
1.2 states the loop of release 1.2's layout, which the top misses by 6.8 ps
at 833 ps (run t22), so the views of the two grades must never be mixed.

15.3 Sync pulse window
----------------------

``tu_sync`` is launched by a register of the chip's timing unit, which the
chip's balanced tree clocks at 595 ps at SS and, scaled as in Section 7.2,
at 282 ps at FF. It reaches the port within 470 ps of that edge. Setup is
bound at SS by the latest arrival, ``595 + 470 = 1,065`` ps, against the
next capture edge. Hold is bound at FF by the earliest arrival, at 282 ps
with no delay outside the top, against the capture edge of the launching
cycle. The path inside the top must fit between the two. At 833 ps a
capture register in the framer, reached across the die, misses setup from
the chip's launch by 63.8 ps (run f22).

The capture register ``u_framer.sync_pulse`` therefore stands beside the
``tu_sync`` pin on the west edge, held there by a placement region of
6 x 6 um at the pin. The path then holds the port buffer, the delay cells,
the synchronous-reset AND gate and the register's D pin, with no wire
across the die. Its window is read in margins. With no delay cell, the top
has ``S0`` = +112.1 ps of setup at SS from the launch at 595 ps and ``H0`` =
-30.7 ps of hold at FF from the launch at 282 ps, at placement (runs t23
and t24). A delay cell of SS delay ``d`` takes ``d`` from the setup margin
and gives ``d / r`` to the hold margin, where ``r`` is the ratio of its SS
delay with the late derate of 1.05 to its FF delay with the early derate of
0.95. Both margins are positive for ``d`` from ``-r H0`` to ``S0``, and they
are equal at ``d = r (S0 - H0) / (1 + r)``, which leaves each of them
``(S0 + r H0) / (1 + r)``.

A cell whose delay shrinks less from SS to FF has a smaller ``r``, and so a
wider window and a larger balanced margin. The kit's buffers give the
figures in the following table, with ``r`` about 1.105 times their delay
ratio from SS to FF.

======= =========== =========== ===== =============== ===============
Flavour ``BUFx2``   ``BUFx4``   ``r`` Window of ``d`` Balanced margin
        SS/FF       SS/FF
======= =========== =========== ===== =============== ===============
RVT     1.90        1.86        2.1   64 to 112 ps    +15.4 ps
LVT     1.76        1.70        1.9   58 to 112 ps    +18.5 ps
SLVT    1.67        1.60        1.8   55 to 112 ps    +20.3 ps
======= =========== =========== ===== =============== ===============

The delay cells are therefore SLVT buffers, which leaves a window of about
57 ps of delay at SS. The clock step adds them after the port buffer one at
a time, keeps each in the size that leaves the smaller margin highest and
stops when no size raises it. It reads setup at SS from the launch at
595 ps and hold at FF from the launch at 282 ps in the layout session, each
in its own corner.

Routing moves the window by about 12 ps against setup, through the capture
clock and the wires. Four SLVT buffers left +19.2 ps of setup and +16.0 ps
of hold on placement estimates (run t23), and routed without threshold
changes the flat check read +7.7 ps and +21.9 ps (run f23). The routed ECO
stage (Section 15.5) therefore sets the thresholds of the path's cells again
on the extracted wires. It changes a cell's flavour within its size, which
moves no cell and no wire, while the change raises the smaller of setup at
SS from the launch at 595 ps and hold at FF from the launch at 282 ps. In
run t31 it changed one cell. The register and the cells before it are kept
from repair (``dont_touch``), and only the ECO stage changes them. Both
checks carry the clock uncertainty, 30 ps for setup and 8 ps for hold. The
window's margins on the current top are given in Section 7.2.

Setup and hold repair must aim at the same window. The layout's constraints
therefore launch ``tu_sync`` from a virtual clock with a source latency of
595 ps late and 282 ps early, with its budget of 470 ps and a minimum of 0.
Against the top's mean arrival, 273 ps at FF in run t20, hold repair with
its 20 ps margin would add 30 to 40 ps more hold delay at FF than the
chip's launch needs (60 to 90 ps at SS) and would put the path past the
setup bound. The setup margin of 75 ps would not stop it, because under the
top's own constraints the path keeps about +130 ps. Sign-off's constraints
keep the budget against the mean arrival, as its port check requires
(Section 7.2), and under them the path is the top's worst setup path at SS
(Section 16.6). The project's flat check judges both edges of the
window, one corner in a session. A later clock at the capture register
would move both bounds nearly together, so it cannot widen the window, and
it would count in the skew.

The layout session has one set of constraints for all its corners, so it
also applies the early launch of 282 ps at SS, where the chip launches at
595 ps, and reads a hold miss at SS that the chip does not have. Hold
repair adds nothing there, because the path's setup at SS is under the
repair's setup margin of 75 ps (Section 10). The clock step reads its two
margins per corner and does not use that figure.

15.4 IR drop and the grid over the partitions
---------------------------------------------

Power scales with the clock, and so does the top's worst drop, which lies
inside a partition and follows the partition's current. On the top of run
t20, timed at 941 ps with the core's M7 straps every 5.4 um a net, the
worst node is 1.72% on ``VSS`` at ``u_corr2`` and the power 297.1 mW. At
833 ps the same grid gives an estimated ``1.72 x 941 / 833 = 1.94%`` of the
top's 2%, before the faster netlist's extra cells and leakage, and a power
of about 330 mW.

The M8 straps already stand at the kit's spacing for wide wires (Section
9.1), and the bumps belong to the frozen die. Most of the top's drop lies
between a partition's M6 pins and the M7 straps (Section 9.1), and the top
routes few signals over a partition's body, because each partition's pins
are on its north edge. The remedy, designed before routing from the worst
node, is therefore denser M7 over the partitions. Over each partition and
its halo the grid places M7 straps of its own, 0.544 um wide and 0.806 um
apart, every 2.7 um a net instead of the core's 5.4 um. They are built as a
macro grid of the power-grid generator on the partition instances and
joined to the partition's M6 pins and to M8, and the core grid's M7 stops at
each partition's halo. The M8 straps (1.4 um wide every 4.8 um a net) and
the bumps are those of Section 9.

The measured drops and power on the workload are given in the following
table.

=================== ====== ============================ ======
Figure              Limit  Value                        Run
=================== ====== ============================ ======
``VDD``, top        2%     0.95%, ``u_corr3``           t31
``VSS``, top        2%     1.40%, ``u_corr0``           t31
``VDD``, partition  1%     0.81%                        c26
``VSS``, partition  1%     0.74%                        c26
``VDDA`` at 60 mA   2%     1.29%, 9.04 mV               f31
power, top          none   329.2 mW, partitions         t31
                           included
power, partition    none   62.04 mW                     c26
=================== ====== ============================ ======

The drops of the two levels add to 1.76% on ``VDD`` and 2.14% on ``VSS``
of the 3% of each core rail, the sums of the figures above. The worst nodes
of the two levels lie at different places, so the sums bound the drop from
above.

15.5 Hold on the scan inputs
----------------------------

Beside the 20 ps that hold repair keeps in hand at both levels (Section
10), the top's scan inputs get a larger margin before routing, set by region
of the die, and an ECO stage on the routed top repairs what stays short.

The top's scan inputs fall into four regions. The partition row lies below
the partitions' north edges, the bank band runs from the foot of the sets'
placement bands to the north edge, the west end lies west of the banks above
the partition row, and the crossing is the rest. The margin is applied in
the clock step on placement parasitics, so it must cover the loss from the
step's estimate to sign-off's extraction. The losses of the scan inputs'
hold at FF on the routed top of run t20 and the margins set from them are
given in the following table.

============== ======== ======================= ======================= ========
Region         ``SI``   Loss, global route to   Loss, placement         Margin
               pins     sign-off's extraction   estimate to sign-off's  before
                                                extraction              routing
============== ======== ======================= ======================= ========
partition row  0        not measured            not measured            40 ps
crossing       947      up to 22.5 ps           up to 22.2 ps           40 ps
bank band      1,604    up to 22.7 ps           up to 27.3 ps           40 ps
west end       700      up to 9.1 ps            up to 20.6 ps           25 ps
============== ======== ======================= ======================= ========

The 40 ps of the crossing and the bank band stand 17.8 ps and 12.7 ps above
their losses from the placement estimate, and the 25 ps of the west end
4.4 ps above its loss. No scan flop stands in the partition row (run t24),
so its loss is unknown, and it keeps 40 ps. By region the top of run t24
took 4,608 hold buffers, where 40 ps everywhere took 5,414 (run t23).

After routing, the flow's extraction reads at most 4.03 ps more hold than
sign-off's on every scan input under 100 ps (run t20), and 4.46 ps on a
trial layout of the same netlist that was not recorded as a run. The routed margin is 6 ps, which keeps
sign-off's hold above 0 with 1.5 ps to spare. An ECO stage on the routed
database (``flow/xeng_top/routed_eco.tcl``, make target ``top-eco``)
extracts the wires with the flow's rules and first sets the thresholds of
the ``tu_sync`` path (Section 15.3). It then puts ``BUFx2`` hold buffers in
front of each scan input under 6 ps at FF, legalizes the new cells alone
and routes the touched nets again incrementally. The flow keeps its result
as the variant ``eco``, from which the final stage runs. Apart from the
``tu_sync`` cells it touches no clock cell and no cell that repair keeps.
The spare stage comes ahead of it, so that it also sees the spares' scan
links (Section 16.5).

The top of run t31 has 4,603 scan-input hold buffers from placement, and
its ECO stage put 12 more on 9 scan inputs, with no violation reported by
the router (run t31).

16 Spare cells
==============

16.1 Purpose
------------

A released block is changed later in metal alone, since new base masks cost
far more than a few metal masks. Both levels therefore carry spare cells in
their base layers. The first metal-only change planned on them is release
1.5's STATUS bit 3 (Section 16.7).

16.2 Regions and clusters
-------------------------

Spares stand by region of the data flow, where late changes are most
likely, not on a uniform grid. Each region is found by query on its
instances' hierarchical names (``flow/xeng_top/spares.tcl`` and
``flow/xeng_corr/spares.tcl``), never by typed coordinates. A region with
two clusters is split into two parts of equal cell count along the longer
side of its cells' bounding box, and each cluster goes into the free rows
nearest its part's centroid, within 20 um of it, outside the macros' halos
(2.2 um at the top, 1.1 um in the partition), the blockages (the PHY's
keep-out among them) and the mouths of the channels of up to 12 um between
macros (10 um deep). The regions and their clusters are given in the
following table.

========= ============================================ ======== ======
Level     Region (instance names)                      Clusters Clock
========= ============================================ ======== ======
top       APB block, CTRL, STATION and the ``pclk``    2        pclk
          side of the handshakes (``u_apb``)
top       status snapshot and the seven counters       2        clk
          (``u_status``)
top       receive framer, header and sequence checks   2        clk
          (``u_framer``)
top       corner-turn write and read control of set 0  1        clk
          (its address, enable, select and read
          registers)
top       the same of set 1                            1        clk
top       transmit merge and header queue              2        clk
          (``u_merge``)
top       ``tu_sync`` capture and the reset            1        clk
          synchronizers
top       crossing band: sample wire stages            2        clk
          (``u_reader.smp_*``) and dump capture
          (``u_merge.gen_capture``)
partition sequencer and slot control (``u_control``)   2        clk
partition sample input register and its fan-out        1        clk
partition dump register and output                     2        clk
partition accumulate adders on the write side, by the  2        clk
          slices' write-data registers that they feed
========= ============================================ ======== ======

The top has 13 clusters and the partition 7.

16.3 Cluster contents
---------------------

A cluster holds 15 cells that make any two-level function of four inputs
with a register and some drive: two ``INVx1``, a ``BUFx2`` and a ``BUFx4``,
two ``NAND2x1``, two ``NOR2x1``, an ``AND2x2``, an ``OR2x2``, an ``XOR2x1``,
an ``AOI22x1``, an ``OAI21x1``, an ``HB1xp67`` hold delay cell and one
``SDFHx1``, the scan flop that the functional flops use. The ``BUFx2`` and
one ``NAND2x1`` are SLVT, since a metal change cannot swap a threshold. The
rest take the threshold that most of the region's cells have, which is RVT
in every region of the current layouts (runs c24 and t31). The cluster
beside ``tu_sync`` and the reset synchronizers also holds one
``DFFASRHQNx1``, the reset synchronizers' flop, since no scan flop has an
asynchronous reset. Its D is tied low, its SETN and RESETN high, its clock
is on an ungated leaf, and it stays off the chains like them.

Every spare input has a tie cell of its own cluster (``TIELOx1``, or
``TIEHIx1`` for SETN and RESETN) at the region's threshold, so that an ECO
that takes one input frees no other and no input floats. A cluster has 27
ties, and the reset cluster 30. Spare outputs are open. Spares are not
``dont_touch``, so that the scan-input hold pass reaches their scan inputs.
Cells are named ``spare_REGION_N_CELL``, ties ``..._tie_PIN``, and the
tie nets ``spare_REGION_N_CELL_PIN``.

16.4 Clock and scan of the spare flops
--------------------------------------

A spare flop's clock pin goes on the nearest leaf of its domain that a tree
buffer drives straight to flops, with only buffers from it up to the clock
port, and none of whose flops faces the PHY (captures ``rx_*`` or launches
``tx_*`` with no register between) or captures ``tu_sync``. Every clock
gate's leaf is passed by. The merge's FIFO entries, the dump register, the
multiply-accumulate pipeline, the wire stages and the corner-turn write and
rotation registers are all gated. The stage traces each spare's clock from
its pin to the port again after it is connected, and it fails on a trace
through anything but buffers or on a leaf with a held register. The trace is
written into the spare list. ``make corr-spare-bad`` and ``make
top-spare-bad`` put the first spare scan flop of ``clk`` on the nearest
gated leaf and must see the stage fail.

The spare scan flop has D tied low and SE on the scan enable net of the flop
that it is stitched ahead of. It is stitched into the nearest chain link of
its clock whose flops are no synchronizer stage, so that no spare stands
behind a synchronizer's first stage. The link's upstream net goes to the
spare's SI, and the spare's QN to the SI that the net fed. The stage writes
each chain's new length in the form of the stitch step, and the project's
scan check reads them there (``make check-scan``, ``make check-scan-top``).
The chain lengths with the spare flops are given in Section 10.

16.5 The spare stage
--------------------

The spares go into each level's routed database as a scripted stage that
keeps every cell where it is (``flow/spare_cells.tcl``, with
``flow/free_sites.tcl`` and ``flow/shift_hold.tcl``). In the partition that
database is release 1.3's routed layout, and at the top it is the top's own
routed layout, laid out from its synthesis. The stage's steps are the
following:

1. The free space is the span of the fillers in each row, less the zones of
   Section 16.2. Each new cell takes the free site nearest its target, the
   cluster's centroid for a spare and the spare's place for its tie. No
   other cell moves.
2. The fillers under the spans taken are removed (listed in
   ``doc/spares``), the cells are placed at their sites with the row's
   orientation, and the new nets (ties, the spare flops' leaves, scan links
   and scan enables) are connected.
3. The clock trace check of Section 16.4 runs.
4. The new nets and the nets whose pins changed (each spare flop's leaf,
   the chain link that it splits, the scan enable) are routed
   incrementally, after their old wires are removed.
5. In the partition, which has no routed ECO stage, the scan-input hold
   pass runs on the extracted database. The top's stage comes after
   routing and ahead of the routed ECO stage, whose ``tu_sync`` trim and
   hold pass then see the spares' leaf loads and scan links.
6. The holes are filled again under the prefix ``SPARE_FILL_``, and the
   database, the spare list and the removed fillers are written.

The hold pass holds every scan input to the routed margin of Section 15.5,
6 ps at FF on the flow's extraction, and a scan link that the stage made (a
spare's SI, or the SI that a spare's output drives) to 20 ps, the hold that
repair keeps in hand at both levels, because such a link had no repair
before routing. Its buffers go into the free site nearest their pin, with
every other cell kept, and the fillers removed for them are listed too.

The top's layout up to routing reads the partition's views of the layout
without spares (``make corr-abstract``). The spare stage, the routed ECO
stage, the final stage, sign-off and the hand-off read the views of the
partition with its spares (``make corr-final-abstract``). The partition's
LEF is the same file in both, and its Liberty views differ in a few pin
capacitances.

Sign-off's frozen check (Section 13) does not count fill cells, and an
``except`` entry that names no change fails the check. The fillers removed
for the new cells are therefore listed in ``doc/spares`` and not under
``except``. The spare list of each level (instance, cell, threshold, place,
region, cluster, clock leaf, scan chain and the clock's trace to its port)
and the removed fillers are generated by the stage, committed under
``doc/spares`` (``make spare-lists``), compared by sign-off's check of the
rebuilt files and gathered in the hand-off folder. Each level's layout
picture marks the clusters.

16.6 Results
------------

Both levels are signed off with SIGNOFF PASS, the partition with 31 checks
passed (run c26) and the top with 32 (run t31), and every own check passes
on those layouts (run f31). The partition's layout is that of runs c24 to
c26. The figures of the layouts with their spares are given in the
following table, with sign-off's slacks of each level. The flat slacks are
given in Section 7.3, the sizes in Sections 8.2 and 11.

=============================== ============================= ============================ ==========
Figure                          Partition                     Top                          Runs
=============================== ============================= ============================ ==========
spare clusters, cells and ties  7, 105 and 189                13, 196 and 354              c24, t31
spare area                      19.80 um², 1.04% of the       37.28 um², 1.07% of the      c24, t31
                                standard cells                standard cells
fillers removed                 182 for the spares, 3 for     344 for the spares, 18 for   c24, t31
                                the hold pass's 11 buffers    the routed ECO's 12 buffers
setup at SS, TT and FF          +20.6, +157.5, +199.2 ps      +90.9, +164.9, +201.5 ps     c24, t31
hold at SS, TT and FF           +43.0, +27.8, +18.1 ps        +44.4, +27.0, +11.8 ps       c24, t31
frozen check against release    placement, ports, pin shapes  ports, pin shapes and        c26, t31
1.3                             and outline kept, 0 cells     outline kept
                                moved, resized or removed,
                                305 added
equivalence with the RTL        pass (Section 12)             proved, 3,274 registers      c26, t31
=============================== ============================= ============================ ==========

The worst setup path of the top at SS is ``tu_sync`` into its capture
register (Section 15.3), and that of the partition and of the flat design an
accumulate path in the partition. The margins that bind, among them hold at
FF, the clock slew on the spare flops' leaves, the flat insertion and skew,
the PHY lead and the SLVT share, are listed in Section 12, the IR drops and
the power in Section 15.4 and the top's scan-input hold buffers in Section
15.5.

16.7 Metal-only change method
-----------------------------

A later release changes a released layout in spare cells and wires alone.
Its steps are the following:

1. The RTL, the interface's register table, the model and the testbench
   change first. The RTL is synthesized again, and that netlist is the
   equivalence reference.
2. The change is mapped onto spares of the nearest cluster by their names
   in the spare list. A tie's net is cut from the input that the change
   takes, and the input is joined to the change's net. The flop of a
   cluster is already clocked, balanced and scanned, and taking it frees
   only its D from its tie.
3. Every net that the change does not touch, the clock nets first, is held
   as special wiring in a scratch session read from the DEF. Only the
   changed nets are routed, and their wiring is spliced into the released
   layout, because the router otherwise moves neighbouring wires and clock
   trunks even when they are marked fixed.
4. Sign-off's frozen check keeps the base layers (the same cells in the
   same places, fill included), ports, pins and outline against the
   released DEF, and holds the M8 and M9 supply layers.
5. With the base layers frozen, neither a threshold swap nor a new delay
   cell is left to repair a clock or hold shift. The clock arrival at every
   register, the PHY-facing and ``tu_sync`` capture registers above all, is
   therefore compared with the released layout's (``make
   top-clock-compare``), and a spare buffer or hold cell of a cluster on the
   way is used where a path needs one.

A change starts from the released layout that its release names. The head's
top is placed again from its synthesis (Section 13), so release 1.5 starts
from that top or from release 1.4's, as its release decides.

Release 1.5 will make STATUS bit 3 show the merge's ``station_valid``
register, through one more term of the snapshot's select (*Kasai-XENG
design review*, Section 10, SP-3). In the head's top (run t31) that register
stands at the west end at (15.7, 142.6) um, beside the STATION copy that it
qualifies and about 30 um (Manhattan) from the snapshot's bit 3 at (13.6,
170.9) um. The cluster ``status_0``, at (12.6, 164.4) um, stands between
them, and ``sync_0``, at (9.7, 133.5) um, below them. ``merge_0`` beside the
PHY serves the rest of the merge (``doc/spares/xeng_top_spares.csv``). In
release 1.4's top (runs t29 and t30) the register stands at (15.7, 149.3) um
and the bit at (6.3, 163.1) um.
