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
trial layout of this top, with each bank's branch buffer hung directly on one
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
f31). Insertion and skew do not depend on the period. The sinks of each
level at SS on the layouts of runs c14 and t18 are given in the following
table (run f15).

=================== ====== ==================
Sinks               Count  Arrival at SS
=================== ====== ==================
top flops           3,191  481.5 to 523.3 ps
banks               8      464.4 to 498.4 ps
``u_corr0``         2,598  487.1 to 511.5 ps
``u_corr1``         2,598  488.1 to 512.6 ps
``u_corr2``         2,598  480.3 to 504.8 ps
``u_corr3``         2,598  475.3 to 499.7 ps
=================== ====== ==================

Each partition's count in that run holds its 2,582 flops and 16 macro
clock pins.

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

Sign-off's figures lie well under the plan's estimates. Those of the PHY
paths on the top of run t24 are given in the following table. The records
of run t31 give no figure for these paths alone, and every setup path of
that top has at least +90.9 ps at SS.

========================================== ====== ===========
Path                                       Corner Setup slack
========================================== ====== ===========
receive, ``u_phy`` to                      SS     +142.3 ps
``u_framer.rx_word[39]``
receive, ``u_phy`` to                      FF     +225.4 ps
``u_framer.rx_word[20]``
transmit, ``u_merge.tx_data[19]`` into     SS     +125.1 ps
the PHY
========================================== ====== ===========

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
hold or removal check. In ``shift`` the bypass takes both straight to 454 registers (run t13), so the
tester must hold ``rst_n`` and ``presetn`` high for the whole pattern.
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

The slacks of ``tu_sync`` in that check are given in the following table.
Setup at SS and hold at FF bind, and their figures are those of the top of
run t31 (run f31). The other figures were measured on the top of run t24
(run f24).

====== ================== ================= =================
Corner Launch             Setup             Hold
====== ================== ================= =================
SS     595 ps             +27.2 ps (f31)    +198.0 ps (f24)
TT     top's mean arrival +172.0 ps (f24)   +33.1 ps (f24)
FF     282 ps             +248.6 ps (f24)   +16.1 ps (f31)
====== ================== ================= =================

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
included, and its worst slacks are given in the following table (run f31
where no other run is named).

====== ====== ====================== ======================
Mode   Corner Setup                  Hold
====== ====== ====================== ======================
func   SS     +20.6 ps               +43.0 ps
func   TT     +164.9 ps              +27.0 ps
func   FF     +202.2 ps              +11.8 ps
shift  SS     +3,438.4 ps            +43.0 ps (f24)
shift  FF     +4,325.0 ps (f24)      +11.8 ps
====== ====== ====================== ======================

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
testbench's run ``test=core_reset`` checks this with 32 reads of MALFORMED,
each hit by an ``rst_n`` pulse of 3 or 200 ``clk`` cycles that falls 13 to
41 ns after the edge that sees its setup phase, and each read must end with
its value from before the reset or with ``apb_pslverr`` and 0.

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
outline. The east column therefore ends 72 nm inside the core's east edge,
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
on one gcell edge, which detailed routing cleared in a trial route of this
layout (0 violations). The routed partition ends global routing with no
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
in up to three rounds on placement parasitics. The top holds 4,603 such
buffers from placement and 12 from the routed ECO stage (run t31).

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
whole design     114,000            40 SRAM macros           47,702 (runs c8 and
                                                             t10)
================ ======== ========= ======================== =======================

The partition's first synthesis has 1,489 um² of cells and 2,247 um² of
macros (run c1). It is smaller than the plan because the sample staging, the
16 multipliers of 4-bit operands and the eight accumulator slices are all
that the function needs, and no cell was added to reach the planned size.
The partition is synthesized with the mapping at 941 ps, and only its layout
is timed at 833 ps (Section 15.2). The top is synthesized at 833 ps against
the partition's abstract. On the layouts of runs t24 and c19 the top's final
netlist held 29,773 cells of its own and the partition's 12,155 cells.

The outlines and their goals are derived in Sections 8.1 and 8.2.

The locked figure is a ceiling at twice the plan, because synthesis settings
alone move the count by half. The size check admits 1.5 times the ceiling,
three times the plan. The partition's utilization, measured by the floorplan
check script, is the check that catches a netlist that outgrows its outline.
SLVT cells are at most 28% of the cells at each level. On the layouts of
runs c26 and t31 they are 5.74% of the partition's cells, 15.36% of the
top's own cells and 9.26% of the flat design's (run f31).

12 Known risks
==============

The known risks are the following:

* Each partition's accumulate loop spans eight macros and the multiplier array
  every cycle, and the top's bank read cycle starts in a bank. Both macro types
  have the kit's typical views only, so the setup slacks through them are
  estimates. In release 1.2 the worst setup is +105.6 ps in the partition (run
  c14), +145.0 ps in the top (run t20) and +44.2 ps flat (run f20), the last
  on ``tu_sync`` from the chip's launch. Release 1.1 had +31.2 ps, +77.3 ps
  and +31.2 ps (runs c9, t13 and f11). In release 1.3, at 833 ps, the
  partition has +20.6 ps (run c19), the top +99.8 ps (run t24) and the flat
  design +20.6 ps (run f24), the last in the partitions.
* The top's hold repair keeps a setup margin of 75 ps in the top's own
  constraints (Section 10). ``tu_sync`` binds only from the chip's launch,
  which those constraints do not hold, and it carries one hold buffer
  (39.1 ps at SS, run f20). The margin is a figure of the flow's estimate
  after global route, not a bound on the signed-off slack. It raised the
  top's SLVT share from 9.40% to 13.04% of its own cells (runs f15 and f20).
  Release 1.3 times ``tu_sync`` from the chip's launch in the layout's
  constraints, so that both repairs aim at its window (Section 15.3).
* The accumulator macro's view draws 5.86 to 5.87 mW on the workload (run
  c8), above the 5 mW of Section 9.2, and the banks' power is the specified
  9 mW, not a measurement. The power and the drop of Section 9 are estimates.
* Hold margins at FF are small. Release 1.1 kept +9.8 ps in the partition
  (run c9), +3.3 ps in the top (run t13) and +3.3 ps flat (run f11), on a scan
  path inside the merge FIFO. Release 1.2 repairs hold with 20 ps in hand at
  both levels and 40 ps on the top's scan inputs (Section 10), and keeps
  +15.9 ps in the partition (run c14), +17.3 ps in the top (run t20) and
  +15.9 ps flat (run f20), the flat path inside ``u_corr0``. Routing took up
  to 19 ps from the shift paths between global route and extraction, so a
  margin under that can be lost after the repair.
* The top's 5,335 scan-input hold buffers (Section 10) add cells and area,
  and they toggle in ``func`` too, since the chain wires carry the flops'
  outputs. Sign-off's power check counts them in the top's 297.08 mW (run
  t20).
* Sign-off's rule check does not judge the M8 spacing rule of Section 9.1,
  so only the router's report shows that the top's supply straps keep it.
* The top's IR check draws each partition's current at the partition's
  centre node, so the top's drop inside a partition is that of one load at
  its centre, not of the partition's own current map. The worst nodes of the
  two levels are not at the same place, and their sum (1.90% ``VDD``, 2.23%
  ``VSS``, runs c14 and t20) is a bound, not a measured figure.
* The PHY clock-pin lead is set on placement parasitics (Section 6.2), and
  routing moves it. Release 1.1 had 20.5 ps of margin to the window at SS and
  41.0 ps at FF (run f9). Release 1.2 has 31.6 ps and 45.4 ps on the routed
  and extracted design, where the clock step had estimated 40.8 ps and
  43.7 ps (runs t20 and f20). Receive hold also rests on the delay cells
  before the receive registers, which repair must not remove.
* The throughput margin of 0.19% at 833 ps (0.16% at 941 ps) and the
  set-release margin of 5 cycles at the densest arrival allow no idle cycle
  and no added read or write latency.
* The die's height has 1.5 um to spare over the partition, the crossing and
  the PHY (225.30 um in 226.80 um). A partition more than five rows taller
  grows the die by a step, and one of more than 395 rows puts it over the
  goal of 80,000 um² (Section 8.2).
* The stacked arrangement of the partition's middle macros was chosen on the
  accumulate loop's slack at global route, +93.0 ps against +35.3 ps for the
  outward arrangement (run c12). Earlier runs of the comparison, with ideal
  clocks only, had put the two arrangements in either order (Section 8.2).
  The routed loop keeps +105.6 ps at SS (run c14). The outward arrangement
  was never routed, so no routed figure compares the two.
* The top's M9 straps leave about 18 um between the core's west edge and the
  first ``VDD`` strap and between the last ``VSS`` strap and the core's east
  edge (Section 9.3). With the partitions' current at their centres, the
  worst nodes are 1.18% ``VDD`` in ``u_corr3`` and 1.72% ``VSS`` in
  ``u_corr2`` (runs t18 and t20). A current map that puts more of a partition's
  current toward its outer edge would raise the end partitions' drop.
* A bank fed from the root net at the west end broke the slew limit after
  extraction (338 ps at SS in run t16). The feed is now chosen on placement
  parasitics with a bound of 200 ps (Section 6.1), and a feed beyond it is
  still taken when no other fits. On the layouts of runs t18 and t20 the
  latest is 174 ps, and sign-off's worst slew on any pin is 157.5 ps and
  159.0 ps.
* Hold on ``tu_sync`` is checked against a launch at 595 ps at SS and 282 ps
  at FF (Section 7.2), and at TT against the top's own mean arrival, with at
  least +59.1 ps (run f20). The FF figure assumes that the chip's tree scales
  between corners like the top's, and a chip tree that is faster at FF than
  that is not covered.
* Sign-off solves ``VDDA`` at the PHY view's own power, 46 uW (run t18). The
  drop at the specified 60 mA is measured only by the project's own check
  (Section 9.3).
* In ``shift`` the reset synchronizers are bypassed, and the crossing of
  ``rst_n`` and ``presetn`` into 433 registers of release 1.0, and
  454 of release 1.1 (run t13), rests on
  the tester holding both high for the whole pattern. Sign-off lists that
  crossing with its reason and does not verify it.
* No register shows the valid flag of the core's copy of STATION. Software
  knows that the core has the number only from the end of its STATION write,
  and after ``presetn`` STATION reads 0 while the headers still carry the
  last number with the flag at 1 (*Kasai-XENG interface*, Section 6.3).
* At 833 ps ``tu_sync`` has a window of about 57 ps of delay at SS between
  setup from the chip's launch at SS and hold from its launch at FF (Section
  15.3). The clock step balances it on placement parasitics, at +19.2 ps and
  +16.0 ps, and routing moves it by about 12 ps against setup (runs t23 and
  f23). The routed ECO stage restores it by threshold changes alone, which
  leave +28.7 ps of setup at SS and +18.0 ps of hold at FF (run f24). A
  layout whose routing moves it further than threshold changes can recover
  needs new delay cells. The layout session's one set of
  constraints also reads the early launch at SS, where it sees a hold miss
  that the chip does not have. Hold repair adds nothing there only because
  the path's setup is under the repair's setup margin of 75 ps.
* Release 1.3's PHY paths have far less setup slack than the estimates of
  Section 6.3: +142.3 ps on receive and +125.1 ps on transmit at SS (run
  t24), against about 340 ps and 190 ps estimated. The first top had read
  +85.7 ps on receive (run t23).
* The drops of the two levels in release 1.3 add to 1.76% on ``VDD`` and
  2.15% on ``VSS`` of the 3% of each core rail (runs c19 and t24), and the
  top's M7 straps over the partitions are those of an estimate made before
  routing (Section 15.4).
* The PHY's data sheet gives its windows in picoseconds and no maximum clock.
  Its parallel side at 1.2 GHz is a condition that the analog team must
  confirm (*Kasai-XENG integration notes*, Section 13).
* No scan flop stood in the partition row in release 1.2, so the loss of a
  shift path there from global route to extraction was never measured, and
  the row keeps 40 ps before routing (Section 15.5). None stands there in
  release 1.3 either (run t24).
* The testbench's run ``test=apb,station`` could not reach its own
  coverage goal at 833 ps, because headers rise on a 40-edge grid and
  every write that it planned loaded the STATION copy an odd number of
  edges from a header's ``tx_sop`` rise. The changed plan reaches the goal
  at every period from 0.80 to 1.00 ns (Section 15.9), and the release run
  of release 1.3 ran it as locked (runs c22 and t27).
* In release 1.4 the partition's dump and adder regions and the top's east
  end have no ungated leaf near their spares, so five spare flops hang on
  leaves whose driver or nearest flop is 30 to 50 um away; they set the flat insertion (549.1 ps at SS) and
  the clock slew (41.8 ps of 60 at TT), and a change that takes one of them
  gets a register about 5 ps later than its neighbours (Section 16.6).
* The top laid out again in Section 17 keeps +11.8 ps of hold at FF, on
  ``scan_in[16]`` at the scan ports' budget, and ``tu_sync``'s window from
  the chip's launch is +27.2 ps of setup at SS and +16.1 ps of hold at FF,
  with the FF launch 2.3 ps under the one scaled by the top's own tree
  (run f31).

13 Release 1.1 change
=====================

This section records the change of release 1.1 as built and signed off on
commit 682cc9f (runs c11, t14 and f12). Its ECO stage, with the change list,
the patch generator, the layout session's scripts and release 1.0's
checksums, is part of that commit and no longer of the current tree, and the
make targets named below are that commit's. Release 1.2 builds release 1.1
again from a clone of that commit (Section 14.3).

13.1 Function
-------------

Release 1.1 adds the station number. Software writes it to STATION (offset
0x040, ``pclk`` domain), the core takes a copy of it with a valid flag by a
four-phase handshake, and every transmit header carries the copy in bits
23:17 and the flag in bit 24. The function, the wait states and the races
with both resets are specified in *Kasai-XENG interface*, Sections 4.4 and
6.3. The partition was unchanged, and its layout was release 1.0's bit for
bit, which ``make eco-partition-check`` checked against the release's
checksums.

The change adds 32 registers to the RTL, listed in the following table.

====================================== ======== ===== ==============================
Register                               Clock    Flops Function
====================================== ======== ===== ==============================
``u_apb.station``                      ``pclk`` 7     STATION
``u_apb.station_written``,             ``pclk`` 5     write mark, write in progress,
``station_busy``,                                     send queued, holding register
``station_pending``,                                  loaded, request
``station_loaded``,
``station_request``
``u_apb.station_data``                 ``pclk`` 7     holding register, not reset
``u_apb.u_station_acknowledge_sync``   ``pclk`` 2     acknowledge synchronizer
``u_merge.u_station_request_sync``     ``clk``  2     request synchronizer
``u_merge.station_acknowledge``        ``clk``  1     acknowledge
``u_merge.station_copy``               ``clk``  7     the core's copy
``u_merge.station_valid``              ``clk``  1     valid flag
====================================== ======== ===== ==============================

Seventeen register bits of release 1.0 change their next state:
``apb_pready``, ``apb_pslverr`` and ``apb_prdata[6:0]`` of ``u_apb``, which
answer STATION accesses, and ``u_merge.tx_data[24:17]``, which take the copy
and its flag in a header word. No other register of release 1.0 changes.

13.2 ECO method
---------------

The top of release 1.1 was made as a functional ECO on the routed top of
release 1.0 (commit 19923db, runs c9, t11 and f10), so that every cell and
wire of the released layout that the change did not touch stayed as it was
signed off. The steps are given in the following table, and the rest of this
section describes them as release 1.1's commit runs them.

===================== ============================================ =================
Step                  Action                                       Result
===================== ============================================ =================
start layout          ``make eco-base`` rebuilds release 1.0 from  release 1.0's
                      the release commit's own tree in a folder    routed database
                      of its own and checks its database and
                      netlist against the release's checksums
synthesis             the 1.1 RTL, with the release's synthesis    1.1 netlist
                      script
patch                 the patch generator compares the 1.0 and     patch
                      1.1 netlists (``make eco-patch``)
patch stage           cells created, D pins reconnected            ``eco_1_patch``
placement stage       placement, nearest signal copies, sweep of   ``eco_2_place``
                      dead cells, clock, scan stitch,
                      legalization
repair stage          slew, load and setup and hold of the new     ``eco_3_repair``
                      nets, on placement parasitics
route stage           incremental global and detailed route        ``eco_4_route``
fix stage             setup and hold of the new paths on the       ``5_route``
                      extracted wires, routed again where cells
                      change, filler cells back
final                 the flow's final stage in its variant        ``6_final``
                      ``eco``, which writes database, DEF,
                      netlist, parasitics and GDS
===================== ============================================ =================

The stages from the patch to the fix run in one layout session
(``make eco-route``), because the incremental global route opens before the
first edit and closes after the last, and a database is written after each
stage.

The patch generator takes every register that only the 1.1 netlist has with
its fan-in cone, copied from the 1.1 netlist. A cone ends at registers, input
ports and macro pins, and the patch names each of them by query, so that it
holds no object of one layout. A changed register gets one of two edits,
named register by register in the change list of the ECO:

* copy, where the register takes its whole new cone from the 1.1 netlist
  (``apb_pready``, ``apb_pslverr`` and ``apb_prdata[6:0]``),
* select, where the old cone stays and a select in front of it takes the new
  source where a select register is 1 (``tx_data[24:17]``).

The select of the header bits is ``u_merge.dump_sof`` (``header_send``),
which is 1 in the cycle at whose end the transmit register loads a header
word. The old
cone gives 0 in bits 24:17 there, since they were reserved, and stays valid
for every data word, so the bits take the copy and the flag only where
``dump_sof`` is 1. Each select is a NOR2 and an AO21 on the flops' QN
outputs, two cells a bit, and the selects share a buffer of their own on
``dump_sof``, so that its old net gains one load. Each select stands at its
register, since the old cone's path to the register runs through it. Cells
of release 1.0 whose outputs are no longer read after the copy edits are
swept, and so on up their inputs. Registers and macros are never swept.

The placement stage places each new cell at the mean of the pins that it
connects to, leaving out nets of more than 16 pins (clock, shift enable and
resets). A new input on a signal of release 1.0 is connected to the nearest
buffered copy of that signal, so that no port loses its input buffer and no
loaded flop output is loaded further. An input port that nothing read before (``apb_pwdata[6:1]``) gets a
buffer beside its pin, as every other port has. The cells of release 1.0
that no longer feed anything are swept only then, so that their buffers can
still serve. Each new flop is clocked from the nearest leaf of its domain's
tree, a net that a tree buffer drives straight to flops with no clock gate
on the way and none of whose flops face the PHY, so that the clock of the
registers facing the PHY, and with it the lead of Section 6.2, does not
change. A leaf takes eight new flops while another leaf is left, and each
new flop moves among its leaf's sinks, which keeps its clock wire short; the
other new cells then follow it. The new flops are stitched into the chains
as described in Section 10. Legalization then moves only the new cells, with
every cell of release 1.0 locked.

The repair stage holds every cell and net of release 1.0 untouched and
locked, and buffers and sizes the new nets against slew, load and setup with
a margin of 100 ps (``ECO_SETUP_MARGIN``), since placement parasitics read
the long wires from the copy to the header bits 60 to 75 ps short, and
against hold with the flow's 10 ps. The route stage destroys the wires of
every net that the patch touched and routes them again, first by the
incremental global route and then by detailed routing, with every cell
locked, since the router otherwise shifts old cells beside new ones for pin
access. The fix stage times the new paths on the extracted wires and
repairs them to a 15 ps setup margin (``ECO_FIX_MARGIN``), again on new
cells only, and routes the nets of every cell that it adds or sizes again.
It then puts the filler cells back into the free sites. The fillers of
release 1.0 are removed before the patch to make room for the new cells.

Sign-off's frozen check compares the ECO's layout with release 1.0's DEF.
The swept cells are listed in its configuration as exceptions with their
reason, and no cell of release 1.0 is resized. The equivalence check proves
the final netlist against the 1.1 netlist, the RTL check against the 1.1
RTL, and the crossings check covers the new paths of Section 7.4.

13.3 Patch size
---------------

The plan first gave 60 to 100 cells, which the review of the change found
several times too small, and then about 25 flops and 150 to 400 cells
(*Kasai-XENG design review*, Section 6). The plan and the patch of the ECO
run are compared in the following table.

============================ ================ ==============================
Item                         Planned          ECO (run t13)
============================ ================ ==============================
new flops, ``pclk``          about 25 in all  21
new flops, ``clk``                            11
cells copied from the 1.1                     135
netlist, flops excluded
select cells                                  17 (8 NOR2, 8 AO21, 1 buffer)
scan-link buffers                             17
input buffers                                 6
repair buffers (slew,                         72
wire length)
hold buffers                                  2
cells added in all           150 to 400       281
cells of release 1.0 swept                    25
============================ ================ ==============================

The plan gave only the flops and the cells in all. Beside STATION, the
holding register, the copy, the flag, the acknowledge and the two
synchronizers, the RTL keeps five control flops on ``pclk`` (write mark,
write in progress, queued send, loaded and request), 32 new flops in all.

13.4 Results
------------

The figures of the ECO's layout are given in the following table. Figures of
release 1.0 elsewhere in this specification name runs c8, t10 and f9.

=================================== =============================== =====================
Figure                              Release 1.1                     Run
=================================== =============================== =====================
top setup, ``func``, SS             +77.3 ps                        t13
top hold, ``func``, FF              +3.3 ps                         t13
flat setup, ``func``, SS            +31.2 ps                        f11
flat hold, ``func``, FF             +3.3 ps                         f11
detailed route violations           0                               t13
frozen check against release 1.0    pass (25 listed removals,       t13
                                    32 listed flops)
equivalence with the 1.1 netlist    pass                            t13
crossings                           pass                            t13
scan shift through the 20 chains    pass                            f11
=================================== =============================== =====================

In the ECO's layout the core's copy of STATION and its flag stood 84 to
262 um (Manhattan) from their header bits, because every leaf of the tree
near the transmit registers also clocks registers facing the PHY. Their paths
to ``tx_data[24:17]`` were buffered over that distance and met setup (run
t13).

14 Release 1.2 change
=====================

14.1 Change
-----------

Release 1.2 recovers area. Release 1.1's top was 393.12 x 261.36 um
(102,746 um²). Its height followed from the partition's 137.16 um, in which
the eight accumulator macros stood in two columns of four, and the row of
partitions filled only 258.6 um of the core's 390.96 um width. Release 1.2
stands the partition's macros at most three high, which makes the partition
75.168 x 103.14 um at the same area, and lays out both levels again around
it. The top becomes 341.28 x 226.80 um (77,402 um²), 25% smaller than release
1.1's and within the goal of at most 80,000 um². The outlines, the macro
arrangement and their derivation are given in Section 8.

14.2 What stands
----------------

What stands from release 1.1 and what is built again is given in the
following table.

=========================== ======================================================
Item                        Release 1.2
=========================== ======================================================
function and registers      release 1.1's (*Kasai-XENG interface*)
RTL of both levels          release 1.1's, unchanged
ports of both levels        release 1.1's, in release 1.1's order along each
                            edge, the partition's signal pins on its north
                            edge on M5 and its supply pins on M6
targets and limits          release 1.1's, except the top's die goal, now at most
                            80,000 um² instead of 102,746 um²
partition area              at most 7,755 um² at 54%, routed on M1 to M6
clock plan and port         release 1.1's, since the partition's insertion is
budgets                     unchanged (Section 6.1)
bump grid and M7 straps     release 1.1's (Section 9.3)
M8 straps                   every 4.8 um a net instead of 9.6 um, 1.4 um wide
                            and 1.0 um apart (Section 9.1)
partition netlist           release 1.1's, bit for bit
partition layout            built again, with the new outline, the middle
                            macros stacked, the M5 strap offset and the pin
                            positions (Section 8.2)
partition abstract          built again from the new layout, LEF and Liberty at
                            SS, TT and FF
top synthesis               built again against the new abstract
top layout                  built again by the flow's base variant from the
                            floorplan to GDS, with the clock trunk 1 um below
                            the PHY keep-out, the banks' clock pins fed
                            through feed buffers chosen within a 200 ps edge
                            (Section 6.1), the PHY lead set on its binding
                            margins read from late arrivals (Section 6.2) and
                            the scan ports in the crossing (Section 8.1)
hold repair                 20 ps in hand at both levels, against 10 ps, and
                            40 ps at FF on the top's scan inputs; at the top
                            a setup margin of 75 ps that hold repair keeps
                            (Section 10)
floorplan checks            the partition's with a middle-macro target
                            (Section 8.2), the top's with a west-end target
                            (Section 8.1)
hand-off views              built again from the new layouts
=========================== ======================================================

14.3 Release 1.1 built again
----------------------------

Release 1.1's layouts are the start of sign-off's frozen check at both levels.
``make release-1.1`` clones this repository at release 1.1's commit 682cc9f
into a folder of its own, builds there the partition, release 1.0 from its
own commit and the ECO top of Section 13, and checks the layouts and the
top's netlist against the checksums of release 1.1's release run
(``release/release-1.1.sha256``). A plain archive of the commit would not
build, because the commit's rebuild of release 1.0 takes it from the clone's
history. ``make signoff`` builds release 1.1 beside the two layouts of release
1.2 and lists it among the failed steps when its build or its checksums fail.

Sign-off's frozen check keeps the ports and the pin order of both levels
against release 1.1's routed DEFs, with the reason that release 1.2 lays out
both levels again with a new outline. The ECO's frozen list against release
1.0 is dropped.

14.4 Results
------------

The figures of release 1.2 are given in the following table against release
1.1's. Those of the partition come from its sign-off (run c14), those of the
top from its sign-off (run t20), and those of the flat design and the analog
supply from the project's own checks on those layouts (run f20). The release
runs c16, t21 and f21 (commit a432df4) repeat them with bit-identical DEFs.
Slacks are in ps and worst over all paths of the mode.

=============================== ======================= ======= ======================= =======
Figure                          Release 1.1             Run     Release 1.2             Run
=============================== ======================= ======= ======================= =======
partition outline               56.538 x 137.16 um,     c9      75.168 x 103.14 um,     c14
                                7,754.75 um²                    7,752.83 um²
partition utilization           56.5%                   rebuilt 56.4%                   c14
top outline                     393.12 x 261.36 um,     t13     341.28 x 226.80 um,     t20
                                102,745.8 um²                   77,402.3 um²
top rows' fill                  7.6%                    rebuilt 17.4%                   t20
route violations, both levels   0, 0                    c9, t13 0, 0                    c14, t20
partition setup, SS, TT, FF     +31.2, +194.0, +236.4   c9      +105.6, +205.3, +246.9  c14
partition hold, SS, TT, FF      +25.7, +15.5, +9.8      c9      +41.5, +27.8, +15.9     c14
top setup, SS, TT, FF           +77.3, +242.4, +278.2   t13     +145.0, +248.7, +296.0  t20
top hold, SS, TT, FF            +20.6, +14.2, +3.3      t13     +46.1, +28.1, +17.3     t20
flat setup, SS, TT, FF          +31.2, +242.3, +278.3   f11     +44.2, +248.7, +296.0   f20
flat hold, SS, TT, FF           +20.6, +14.3, +3.3      f11     +41.5, +27.8, +15.9     f20
flat shift, SS, setup and hold  +2,704.9, +20.6         f11     +3,640.1, +41.5         f20
flat shift, FF, setup and hold  +4,088.1, +3.3          f11     +4,520.1, +15.9         f20
insertion and skew, flat, SS    551.8, 76.1             f11     522.0, 62.7             f20
insertion and skew, flat, FF    316.7, 32.9             f11     313.0, 59.2             f20
PHY lead, SS                    289 to 319              f11     284 to 308              f20
PHY lead, FF                    181 to 193              f11     185 to 202              f20
static drop, top                1.30% VDD, 1.36% VSS    t13     1.18% VDD, 1.72% VSS    t20
static drop, partition          0.76% VDD, 0.54% VSS    c9      0.72% VDD, 0.51% VSS    c14
VDDA drop at 60 mA              1.29%                   f11     1.29%                   f20
power, partition                55.04 mW                c9      54.93 mW                c14
power, top                      297.32 mW               t13     297.08 mW               t20
bumps, VDD, VSS and VDDA        154, 154, 4             t10     113, 113, 4             t20
frozen check                    top, pass against       t13     both levels, ports and  c14, t20
                                release 1.0                     pin order as release
                                                                1.1's
hand-off timing                 24 figures within       f12     24 figures within       f20,
                                0.5 ps                          0.5 ps                  f21
release run                     SIGNOFF PASS at both    c11,    SIGNOFF PASS at both    c16,
                                levels from a clean     t14,    levels from a clean     t21,
                                checkout                f12     clone, own checks pass  f21
=============================== ======================= ======= ======================= =======

Release 1.1's partition is release 1.0's layout, whose figures runs c8 to
c11 repeat. The two figures marked rebuilt were read by the floorplan checks
on the layouts that ``make release-1.1`` builds again, which match the
release run's checksums, and the rows' fill is that of release 1.0's routed
top, which the ECO kept.

The partition's first sign-off (run c13) failed two items that were not of
the layout: the views that sign-off rebuilds had not been built before the
run, and the planted floorplan fault still expected four failing targets
after the middle-macro target had made them five. Run c14 signed off the
same layout. The top's first sign-off (run t15) failed its IR check with
2.14% on ``VSS`` at ``u_corr2``, which the M8 straps every 4.8 um a net fixed
(Section 9.1). The next (run t16) failed its slew check on a bank's branch
buffer fed from the root net, which the feed's edge bound fixed (Section
6.1), and kept only +1.6 ps of hold at FF on a scan path, which the scan
inputs' 40 ps fixed (Section 10). Its level and fault checks failed because
layouts were rebuilt while it ran. The next (run t17) passed sign-off, but
the router reported 130 spacing violations between its M8 straps, in a rule
that sign-off does not judge, and the straps were narrowed to keep it
(Section 9.1). Run t18 signed off that top with SIGNOFF PASS, and every own
check passed on the layouts of runs c14 and t18 (run f15). Its hold repair
had put hold buffers on the worst setup paths, and its PHY lead kept
18.6 ps under the window's top at SS. Run t20 signed off the top with the
repair's setup margin (Section 10) and the lead read from late arrivals
(Section 6.2), and every own check passed on the layouts of runs c14 and t20
(run f20), once flat timing ran in sign-off's timer. Run f19 had timed the
flat design in the layout tool, which read one full adder's carry arc in the
partition's accumulate loop 9.4 ps slower, so that the hand-off timing
check's flat figure at SS differed by 9.7 ps.

15 Release 1.3 change
=====================

15.1 Change
-----------

Release 1.3 is the 1.2 GHz grade of the block. It is release 1.2 closed at a
period of 833 ps instead of 941 ps, as a drop-in part. Both levels keep
release 1.2's outlines, ports, pin order and pin shapes, and the top keeps
its die of 341.28 x 226.80 um. Every other target stands as in release 1.2,
among them 5% OCV at SS, hold at SS and FF, 30 ps of setup and 8 ps of hold
uncertainty, at most 595 ps of insertion and 100 ps of skew, the PHY lead of
140 to 340 ps at every corner, APB at 100 MHz with 4.5 ns budgets, the
``tu_sync`` budget of 470 ps, scan shift at 10 ns, at most 28% SLVT cells,
the IR shares of Section 9.2 and 54% utilization in the partition. The
function, the RTL and the testbench are release 1.2's.

A partition still takes ``576/16 + 4 = 40`` cycles a sample, so the four
give ``4 x 1,200 / 40 = 120`` Msamples/s at 1.2 GHz (120.05 at 833 ps). The
input limits the workload to 512 samples in 5,125 cycles, and the workload
run measures 119.93 Msamples/s against the grade's goal of at least 119.7
(run c19, Section 2).

Timed at 833 ps, release 1.2's layouts miss setup at SS in two places: the
partition's accumulate loop by 2.4 ps (run c17) and ``tu_sync`` from the
chip's launch by 63.8 ps flat (run f22). The partition's abstract of release
1.2 states that loop as a minimum period at its clock pin, which the top
misses by 6.8 ps (run t22). The top's IR drop grows with the clock too, and
the grade sets the hold margin of the top's scan inputs afresh. The changes
are given in Sections 15.2 to 15.5, and the budgets before and after in
Section 15.6.

The PHY's data sheet states its windows in picoseconds and gives no maximum
clock. The grade takes the PHY's parallel side at 1.2 GHz with the same
windows, which the analog team must confirm (*Kasai-XENG integration notes*,
Section 13). Release 1.2 stays the 1.0625 GHz part and is built again from
its own commit (Section 15.8).

15.2 Partition at 833 ps
------------------------

On release 1.2's layout at 833 ps the partition's only failing path is slice
7's accumulate loop, from the product register ``u_mac.product[270]``
through the accumulate adder to ``g_slice[7].u_slice.write_data[46]``, with
-2.4 ps at SS. The adder also takes the macro's registered read data. Hold
keeps +15.9 ps at FF, and setup +162.1 ps at TT and +203.7 ps at FF (run
c17).

The outline is frozen, so the placed utilization must stay at about 54%
(53.7% by the derivation of Section 8.2) within the band of the floorplan
check, which fails a netlist that does not fit. In the core of 7,372 um² one
point of utilization is 74 um², about 4% of the partition's logic. The
levers were therefore planned in the order given in the following table,
each used only where the one before it could not close the loop.

===== ================================= ================================= ====
Lever Change                            Reason for its place              Used
===== ================================= ================================= ====
1     threshold swaps on the loop       no cost in area, and release      yes
                                        1.2's SLVT share is 5.89% of the
                                        28% allowed
2     synthesis at 833 ps, only for     a new mapping moves the area of   no
      the path groups that swaps        every cell
      cannot close
3     placement of the write side, the  keeps the netlist and its area    no
      sums' wires to the macros (at
      most about 34 um)
4     the adder's structure in the      an RTL change, kept to the read,  no
      RTL                               add and write order of Section
                                        3.2
===== ================================= ================================= ====

The first lever closes the loop. Synthesis keeps release 1.2's mapping at
941 ps, so the netlist is release 1.2's bit for bit (9,717 cells), and
placement, the clock tree, repair and sign-off time the partition at
833 ps. Setup repair only swaps threshold flavours, and after the clock
tree it aims about 1% of the period past zero, as room for the wires that
routing adds. The partition's worst setup slack at SS at each stage is given
in the following table (run c19).

======================== =============== =============== =============
Stage                    Before repair   After repair    Cells swapped
======================== =============== =============== =============
global placement         +44.2 ps
after the clock tree     +13.0 ps        +17.0 ps        936
global route             +11.7 ps        +9.0 ps         141
sign-off                 +20.6 ps
======================== =============== =============== =============

Global placement times ideal clocks, and its worst path there is the scan
output ``scan_out[1]``, with the loop at +95.0 ps. In its sign-off the
partition's worst setup path at SS runs in slice 3 from
``read_data[32]`` to ``write_data[47]``. From ``u_mac.product[270]``, where
release 1.2's layout missed, the worst path to slice 7's write data
(``write_data[47]``) has +26.8 ps. Hold has +18.0 ps at FF, setup +157.7 ps at
TT and +198.9 ps at FF, and ``shift`` setup +3,409.7 ps at SS (run c19). The
cells take 1,878.4 um² against 1,873.5 um² in release 1.2 (runs c19 and c14).
The floorplan check reads 54.5% of placed utilization at global placement,
within its band of 54 +/- 2%, and reports 56.5% on the final layout,
against 56.4% in release 1.2 (runs c19 and c14). SLVT cells are 5.77% of the
partition's 12,155 after the swaps, against 5.89% in release 1.2 (run c19).
The second to fourth levers were not needed.

The partition's pins must keep their shapes for the drop-in. With its pins
left to the pin placer, a layout at 833 ps had +85.8 ps at SS, but 67 pins
stood about 1 um from release 1.2's places, which sign-off's frozen check
fails (run c18). The pins are therefore placed from release 1.2's routed DEF
by a generated pin script (``flow/xeng_corr/pins_frozen.tcl``, written by
``flow/xeng_corr/freeze_pins.py`` from the DEF of run c16).

The outline stays 75.168 x 103.14 um. The partition draws 62.0 mW on the
workload at TT, against 54.93 mW at 941 ps, and its own static drop is
0.807% on ``VDD`` and 0.745% on ``VSS`` of its 1% (run c19). Its port budgets
give 60% of the period to the top's side, 500 ps of input and output delay
at 833 ps, which leaves 303 ps to the partition after the 30 ps of
uncertainty (Section 7.3). The abstract, the LEF and the Liberty views at
SS, TT and FF, each corner written in a session of its own, is built again
from this layout, so that the top times the partition's ports and its
internal minimum period at 833 ps.

15.3 Sync pulse window
----------------------

``tu_sync`` is launched by a register of the chip's timing unit, which the
chip's balanced tree clocks at 595 ps at SS and, scaled as in Section 7.2, at
282 ps at FF. It reaches the port within 470 ps of that edge. Setup is bound
at SS by the latest arrival, ``595 + 470 = 1,065`` ps, against the next
capture edge. Hold is bound at FF by the earliest arrival, at 282 ps with no
delay outside the top, against the capture edge of the launching cycle. The
path inside the top must fit between the two. At 941 ps the setup bound left
room for about 258 ps of path, which release 1.2 filled with its capture
register in the framer, three delay cells and one hold buffer (Section 7.2).
At 833 ps the setup bound comes 108 ps earlier and the hold bound stays, and
release 1.2's path misses setup by 63.8 ps (run f22).

Release 1.3 stands the capture register ``u_framer.sync_pulse`` beside the
``tu_sync`` pin on the west edge, held there by a placement region of 6 x 6 um
at the pin. The path then holds the port buffer, the delay cells, the
synchronous-reset AND gate and the register's D pin, with no wire across the
die. Its window is read in margins. With no delay cell, the top has
``S0`` = +112.1 ps of setup at SS from the launch at 595 ps and ``H0`` =
-30.7 ps of hold at FF from the launch at 282 ps, at placement (runs t23 and
t24). A delay
cell of SS delay ``d`` takes ``d`` from the setup margin and gives ``d / r``
to the hold margin, where ``r`` is the ratio of its SS delay with the late
derate of 1.05 to its FF delay with the early derate of 0.95. Both margins are
positive for ``d`` from ``-r H0`` to ``S0``, and they are equal at ``d = r (S0
- H0) / (1 + r)``, which leaves each of them ``(S0 + r H0) / (1 + r)``.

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

The delay cells are therefore SLVT buffers. The clock step adds them after
the port buffer one at a time, keeps each in the size that leaves the
smaller margin highest and stops when no size raises it. It reads setup at
SS from the launch at 595 ps and hold at FF from the launch at 282 ps in the
layout session, each in its own corner. In runs t23 and t24 four SLVT
buffers (three ``BUFx4`` and one ``BUFx2``) leave +19.2 ps of setup and
+16.0 ps of hold at placement. Routing moves the window by about 12 ps
against setup, through the capture clock and the wires. On the first top
the flat check read +7.7 ps of setup at SS and +21.9 ps of hold at FF (run
f23).

The routed ECO stage (Section 15.5) therefore sets the thresholds of the
path's cells again on the extracted wires. It changes a cell's flavour
within its size, which moves no cell and no wire, while the change raises
the smaller of setup at SS from the launch at 595 ps and hold at FF from the
launch at 282 ps. In run t24 it changed the port buffer ``input48``
(``BUFx2``) and the synchronous-reset AND gate ``_15851_`` (``AND2x2``) from
RVT to SLVT, which took the flow's extraction from +1.4 ps of setup and
+28.5 ps of hold to +23.8 ps and +22.3 ps. From run t24 the register and
the cells before it are kept from repair (``dont_touch``), and only the ECO
stage changes them. The path of the final top is given in the following
table, with the delays that the flat check reads (run f24).

============================== ======================= =============== ===============
Instance                       Cell                    SS, setup       FF, hold
============================== ======================= =============== ===============
wire from the ``tu_sync`` pin                          2.5 ps          1.1 ps
``input48``                    ``BUFx2_ASAP7_75t_SL``  19.6 ps         9.2 ps
``clk_sync_delay_1``           ``BUFx4_ASAP7_75t_SL``  24.2 ps         12.2 ps
``clk_sync_delay_2``           ``BUFx4_ASAP7_75t_SL``  25.1 ps         12.6 ps
``clk_sync_delay_3``           ``BUFx4_ASAP7_75t_SL``  25.1 ps         12.6 ps
``clk_sync_delay_4``           ``BUFx2_ASAP7_75t_SL``  18.4 ps         8.9 ps
``_15851_``                    ``AND2x2_ASAP7_75t_SL`` 17.9 ps         8.9 ps
``u_framer.sync_pulse``        ``SDFHx4_ASAP7_75t_L``  21.8 ps (setup) 1.0 ps (hold)
capture clock at the register                          445.4 ps        320.5 ps
slack                                                  +28.7 ps        +18.0 ps
============================== ======================= =============== ===============

Both checks also carry the clock uncertainty, 30 ps for setup and 8 ps for
hold.

Setup and hold repair must aim at the same window. The layout's constraints
therefore launch ``tu_sync`` from a virtual clock with a source latency of
595 ps late and 282 ps early, with its budget of 470 ps and a minimum of 0.
Against the top's mean arrival, 273 ps at FF in run t20, hold repair with
its 20 ps margin would add 30 to 40 ps more hold delay at FF than the chip's
launch needs (60 to 90 ps at SS) and would put the path past the setup
bound. The setup margin of 75 ps would not stop it, because under the
top's own constraints the path keeps about +130 ps. Sign-off's constraints
keep the budget against the mean arrival, as its port check requires
(Section 7.2), and under them the path has +102.1 ps at SS (run t24). The
project's flat check judges both edges of the window, one corner in a
session. A later clock at the capture register would move both bounds
nearly together, so it cannot widen the window, and it would count in the
skew.

The layout session has one set of constraints for all its corners, so it
also applies the early launch of 282 ps at SS, where the chip launches at
595 ps, and reads a hold miss at SS that the chip does not have. Hold repair
adds nothing there, because the path's setup at SS is under the repair's
setup margin of 75 ps (Section 10). The clock step reads its two margins per
corner and does not use that figure.

15.4 IR drop and the grid over the partitions
---------------------------------------------

Power scales with the clock. Release 1.2 drew 297.1 mW at 941 ps (run t20),
of which the banks take 72 mW at their specified 9 mW each, so release 1.3
was estimated at about 330 mW. The top's worst node lies inside a partition
(``VSS`` at ``u_corr2``, 1.72% in run t20) and follows the partition's
current, which scales fully with the clock. Its estimate is therefore
``1.72 x 941 / 833 = 1.94%`` of the top's 2%, before the faster netlist's
extra cells and leakage, and that of the partition's own ``VDD`` drop about
0.81% of its 1%.

The M8 straps already stand at the kit's spacing for wide wires (Section
9.1), and the bumps belong to the frozen die. Most of the top's drop lies
between a partition's M6 pins and the M7 straps (10 of 13.7 mV in run t6,
Section 9.1), and the top routes few signals over a partition's body,
because each partition's pins are on its north edge. The remedy, designed
before routing from the worst node, is therefore denser M7 over the
partitions. Over each partition and its halo the grid places M7 straps of
its own, 0.544 um wide and 0.806 um apart, every 2.7 um a net instead of the
core's 5.4 um. They are built as a macro grid of the power-grid generator on
the partition instances and joined to the partition's M6 pins and to M8,
and the core grid's M7 stops at each partition's halo. The M8 straps
(1.4 um wide every 4.8 um a net) and the bumps are unchanged.

The measured figures are given in the following table. Those of release 1.3
come from its final top (run t24), its partition (run c19) and the project's
``VDDA`` check (run f24). The first top had read the same drops on the top
(run t23).

=================== ====== ========================= =========================
Figure              Limit  Release 1.2 at 941 ps     Release 1.3 at 833 ps
=================== ====== ========================= =========================
``VDD``, top        2%     1.18%, ``u_corr3`` (t20)  0.954%, ``u_corr3`` (t24)
``VSS``, top        2%     1.72%, ``u_corr2`` (t20)  1.404%, ``u_corr0`` (t24)
``VDD``, partition  1%     0.72% (c14)               0.807% (c19)
``VSS``, partition  1%     0.51% (c14)               0.745% (c19)
``VDD``, sum        3%     1.90%                     1.76%
``VSS``, sum        3%     2.23%                     2.15%
``VDDA`` at 60 mA   2%     1.29% (f20)               1.29%, 9.04 mV (f24)
power, top          none   297.08 mW (t20)           329.20 mW (t24)
power, partition    none   54.93 mW (c14)            62.02 mW (c19)
=================== ====== ========================= =========================

Sign-off's worst node in each partition of the top is given in the
following table (run t24).

=========== ======== ========
Partition   ``VDD``  ``VSS``
=========== ======== ========
``u_corr0`` 0.601%   1.404%
``u_corr1`` 0.936%   1.005%
``u_corr2`` 0.503%   1.384%
``u_corr3`` 0.954%   1.056%
=========== ======== ========

The denser straps take the top's worst ``VSS`` node from 1.94% estimated to
1.404%, under release 1.2's 1.72% with 13% more current in each partition,
and the worst node moves to the end partition ``u_corr0``. The power
matches the estimate of about 330 mW. The sums add the worst nodes of the
two levels, which lie at different places, so they bound the drop from
above.

15.5 Hold on the scan inputs
----------------------------

Release 1.2 kept 40 ps of hold at FF on every scan input before routing,
because routing took up to 19 ps from shift paths, and put 5,335 hold
buffers on the top's scan inputs (run t20). Release 1.3 sets that margin by
region from the losses measured on release 1.2's top, and an ECO stage on
the routed top repairs what stays short. The functional margin stays
20 ps.

The top's scan inputs fall into four regions. The partition row lies below
the partitions' north edges, the bank band runs from the foot of the sets'
placement bands to the north edge, the west end lies west of the banks above
the partition row, and the crossing is the rest. The losses of the scan
inputs' hold at FF on the layout of run t20 and the margins set from them are
given in the following table. The margin is applied in the clock step on
placement parasitics, so it must cover the loss from the step's estimate to
sign-off's extraction.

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
4.4 ps above its loss. No scan flop stood in the partition row, so its loss
is unknown, and it keeps 40 ps.

After routing, the flow's extraction read at most 4.03 ps more hold than
sign-off's on every scan input under 100 ps (4.46 ps on a trial layout of
the same netlist). The routed margin is 6 ps, which keeps sign-off's hold
above 0 with 1.5 ps to spare. An ECO stage on the routed database
(``flow/xeng_top/routed_eco.tcl``, make target ``top-eco``) extracts the
wires with the flow's rules and first sets the thresholds of the
``tu_sync`` path (Section 15.3). It then puts ``BUFx2`` hold buffers in
front of each scan input under 6 ps at FF, legalizes the new cells alone
and routes the touched nets again incrementally. The flow keeps its result
as the variant ``eco``, from which the final stage runs. Apart from the
``tu_sync`` cells it touches no clock cell and no cell that repair keeps.

The counts are given in the following table.

============================= ========== ========== ======== ===== =========
Layout                        Crossing   Bank band  West end Total ECO
============================= ========== ========== ======== ===== =========
release 1.2, 40 ps everywhere                                5,335 none
(run t20)
release 1.3, 40 ps everywhere                                5,414 none
(run t23)
release 1.3, by region        1,649      2,690      269      4,608 0 added
(run t24)
============================= ========== ========== ======== ===== =========

The layout of run t24 has 956, 1,590 and 705 scan inputs in the crossing,
the bank band and the west end, and none in the partition row. Its ECO
stage found no scan input under 6 ps, the worst at 17.4 ps with the flow's
extraction, and added no buffer. On release 1.2's routed top with a routed
margin of 30 ps, the stage's scan-input repair added 60 buffers in 12 to
15 s, and the router reported no violation. Shift hold at FF has +16.8 ps in
sign-off (run t24) and in the flat check (run f24), on the scan input of
``u_set0.read_valid``, which its chain feeds from ``u_set0.rotate_data[61]``.

15.6 Budgets at 833 ps
----------------------

The slacks of the paths that bind the grade are given in the following table
in ps, at SS unless a corner is named. The first column is release 1.2 as
signed off, the second release 1.2's layouts timed at 833 ps, and the last
release 1.3. A figure given as "at least" is bounded by the level's worst
path, which lies elsewhere.

============================== =============== =============== ===============
Path                           Release 1.2 at  Release 1.2 at  Release 1.3 at
                               941 ps          833 ps          833 ps
============================== =============== =============== ===============
partition, accumulate loop,    +105.6 (c14)    -2.4 (c17)      +26.8, worst
``u_mac.product[270]`` to                                      path +20.6
slice 7's ``write_data``                                       (c19)
top, worst path                +145.0 (t20)    +37.0 (t22)     +99.8 (t24)
top, minimum period at the     +101.2 (t18)    -6.8 (t22)      +16.8 (t24)
partitions' clock pins
top, ``tu_sync`` to            +145.0 (t20)    +37.0 (t22)     +102.1 (t24)
``u_framer.sync_pulse``, own
constraints
top, ``u_merge.tx_data`` into  +176.4 (t20)    +68.4 (t22)     +125.1 (t24)
the PHY
flat, ``tu_sync`` from the     +44.2 (f20)     -63.8 (f22)     +28.7 (f24)
chip's launch at 595 ps
flat, ``tu_sync`` hold at FF   +59.5 (f20)     not recorded    +18.0 (f24)
from the launch at 282 ps
top, receive capture from      at least +145.0 at least +37.0  +142.3 (t24)
the PHY                        (t20)           (t22)
top, receive capture, FF       +296.0 (t20)    +188.0 (t22)    +225.4 (t24)
============================== =============== =============== ===============

Release 1.3's top has its worst setup path at SS from
``u_merge.read_pointer[3]`` to ``u_merge.tx_data[2]`` (run t24). Its PHY
paths at SS lie outside the worst paths of sign-off's report and are read
from sign-off's slack of each endpoint: transmit at ``u_phy/tx_data[19]``
and receive at ``u_framer.rx_word[39]``. The first top had read +85.8 ps on
``tu_sync`` under the top's own constraints and +85.7 ps on receive capture
at SS (run t23).

Timed at 833 ps, release 1.2's top also keeps +69.8 ps from
``u_merge.dump_sof`` to ``u_merge.tx_data[7]`` and +72.2 ps from a bank to
a set's rotation register, and +17.3 ps of hold at FF (run t22). Its
minimum-period miss comes from the partition's abstract of release 1.2,
which states the accumulate loop as a minimum period at the clock pin. The
abstract of release 1.3 states that of run c19, and the top meets it at
every partition's clock pin (run t24). The plan had estimated the receive
capture at about +450 ps at 941 ps and about +340 ps at 833 ps (Section
6.3), far above what sign-off measures.

15.7 What stands
----------------

What stands from release 1.2 and what is built again is given in the
following table.

=========================== ======================================================
Item                        Release 1.3
=========================== ======================================================
function and registers      release 1.2's (*Kasai-XENG interface*)
RTL of both levels          release 1.2's, unchanged
testbench                   release 1.2's checks and tests, with the STATION
                            plan and the times of Section 15.9, run at
                            0.833 ns
ports, pins and outlines    release 1.2's at both levels, pin shapes included,
                            which sign-off's frozen check keeps against release
                            1.2's routed DEFs
targets and limits          release 1.2's, except the core period, 833 ps
                            instead of 941 ps, and the throughput goal, at
                            least 119.7 instead of 106.0 Msamples/s
port budgets                the same shares of the period, 500 ps and 303 ps
                            at the partition's ports (Section 7.3), and the
                            top's budgets of release 1.2, ``tu_sync`` at 470 ps
partition netlist           release 1.2's, bit for bit, synthesized at 941 ps
partition layout            built again at 833 ps with release 1.2's pins,
                            setup repair by threshold swaps alone (Section
                            15.2)
partition abstract          built again from the new layout, LEF and Liberty at
                            SS, TT and FF at 833 ps
top synthesis               built again at 833 ps against the new abstract,
                            9,002 cells (run t24)
top layout                  built again, with the ``tu_sync`` capture register
                            at its pin and SLVT delay cells sized to its window
                            (Section 15.3), M7 straps every 2.7 um a net over
                            the partitions (Section 15.4), scan-input margins
                            by region and a routed ECO stage for the
                            ``tu_sync`` thresholds and scan-input hold
                            (Sections 15.3 and 15.5)
clock plan                  release 1.2's tree structure, with the PHY lead
                            balanced again on late arrivals (Section 6.2)
bump grid and M8 straps     release 1.2's
hold repair                 20 ps in hand at both levels and a setup margin of
                            75 ps at the top, as in release 1.2, with the scan
                            inputs' margins of Section 15.5
layout constraints of the   ``tu_sync`` launched from the chip's tree, 595 ps
top                         late and 282 ps early, with sign-off's constraints
                            unchanged
hand-off views              built again from the new layouts
=========================== ======================================================

The results of release 1.3's runs are given in the following table.

===== ======================= ==================================================
Run   Checks                  Result
===== ======================= ==================================================
c19   partition sign-off      SIGNOFF PASS, 31 checks passed
t24   top sign-off            28 checks passed, the testbench open on its run
                              ``test=apb,station``, and the coverage, mutant and
                              gate-level checks stopped on that run
f24   flat timing and the     every check passed
      project's own checks
c20   partition, release run  SIGNOFF PASS, 32 checks passed
t25   top, release run        29 checks passed, SIGNOFF FAIL on the five open
                              rows, which a release does not admit
f25   release run's own       every check passed, the hand-off timing with 24
      checks                  of 24 figures
c21   partition, changed      every check passed but the lock, since the
      testbench               testbench differed from its locked copy
t26   top, changed testbench  every check passed but the lock and the level
                              check, which reads run c21's verdict
c22   partition, release run  SIGNOFF PASS at the release bars, 32 checks
      of commit 08a0f15       passed
t27   top, release run of     SIGNOFF PASS at the release bars, 33 checks
      commit 08a0f15          passed
f27   release run's own       every check passed, the hand-off timing with 24
      checks                  of 24 figures
===== ======================= ==================================================

Release 1.2's testbench failed its own STATION coverage goal at 833 ps in
runs t24 and t25, and with it the top's gate-level, coverage and mutant
checks. Its STATION plan could reach the goal at 941 ps only, and Section
15.9 gives the change. On the changed testbench both levels pass every
check at 833 ps but the lock, since the testbench differed from its locked
copy (runs c21 and t26, ``runs/p1-t26-bench-periods.rst``). With the locked
copy equal to it, the release run of commit 08a0f15 gave SIGNOFF PASS at
both levels and passed every own check, with the layouts of runs c19 and
t24 byte for byte (runs c22, t27 and f27,
``runs/c22-t27-release-1.3-run.rst``). Release 1.3 is that build, and
``make release-1.3`` builds it again against that run's checksums.

15.8 Release 1.2 built again
----------------------------

Release 1.2's layouts are the start of sign-off's frozen check at both
levels, which keeps their ports, pin shapes and outlines. ``make
release-1.2`` clones this repository at release 1.2's commit a432df4 into a
folder of its own, builds there the partition and the top, and checks both
layouts against the checksums of release 1.2's release run
(``release/release-1.2.sha256``). It rebuilt identical layouts, DEFs and
netlists in 10 minutes at 4 threads. ``make signoff`` builds release 1.2
beside the two layouts of release 1.3 in place of release 1.1, and lists it
among the failed steps when its build or its checksums fail. Release 1.2's
own commit keeps releases 1.1 and 1.0 buildable from its tree, and
``make release-1.1`` stays in this one.

15.9 Testbench at any core period
---------------------------------

The testbench takes the core period from ``+period_ns`` and must reach its
goals at any period from 0.80 to 1.00 ns, with ``pclk`` at the
specification's 100 MHz, asynchronous to ``clk``. Headers rise on the
reader's slot grid, every 40 edges from the core's release, and a STATION
write moves its load by whole ``pclk`` periods. The offsets of the load
from a header's ``tx_sop`` rise that a write can reach therefore follow the
grid's phase against ``pclk``, which hardly moves at 833 ps (12.005 edges a
period) and never at 1.00 ns (10 edges).

The STATION run's plan is the following:

* every block of traffic starts a whole number of slots after the first, so
  that each header's rise is predicted exactly from its block's place in
  the queue and a reference header after the release;
* before each block the plan chooses 0 to 2 idle slots and which of the
  block's two headers the write takes, so that the load lands at the
  offset of -1, 0, +1, -2 or +2 met least, the goal's first;
* where no missing offset of the goal can be reached from the next three
  blocks, a core reset released at a chosen edge moves the grid;
* 16 writes, and up to 32 while an offset of the goal is missing, within a
  limit of 250 us.

Times in ns that name a phase are taken from the ``clk`` or ``pclk``
period, or checked at run time against the phase that they name. The
throughput floor of the workload run is taken per cycle: 106.0 Msamples/s
at 941 ps and 119.74 at 833 ps. Every run of the top's bench passes at
0.80, 0.833, 0.941 and 1.00 ns (``make bench-periods``, run p2).

16 Release 1.4 change: spare cells
==================================

16.1 Change
-----------

A released block is changed later in metal alone, since new base masks cost
far more than a few metal masks. Release 1.4 adds spare cells to the base
layers of both levels of release 1.3 and changes nothing else: the RTL, the
testbench, the constraints, the limits, the outlines, ports, pins and pin
order, and every target of Section 15 stand. Release 1.5 will make the
first metal-only change on these spares, STATUS bit 3 from the transmit
merge's station-copy valid flag through the status snapshot (Section 16.7).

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

========= ============================================ ======== ====== =========================
Level     Region (instance names)                      Clusters Clock  Threshold (from its cells)
========= ============================================ ======== ====== =========================
top       APB block, CTRL, STATION and the ``pclk``    2        pclk   RVT
          side of the handshakes (``u_apb``)
top       status snapshot and the seven counters       2        clk    RVT
          (``u_status``)
top       receive framer, header and sequence checks   2        clk    RVT
          (``u_framer``)
top       corner-turn write and read control of set 0  1        clk    RVT
          (its address, enable, select and read
          registers)
top       the same of set 1                            1        clk    SLVT
top       transmit merge and header queue              2        clk    RVT
          (``u_merge``)
top       ``tu_sync`` capture and the reset            1        clk    RVT
          synchronizers
top       crossing band: sample wire stages            2        clk    RVT
          (``u_reader.smp_*``) and dump capture
          (``u_merge.gen_capture``)
partition sequencer and slot control (``u_control``)   2        clk    RVT
partition sample input register and its fan-out        1        clk    RVT
partition dump register and output                     2        clk    RVT
partition accumulate adders on the write side, by the  2        clk    RVT
          slices' write-data registers that they feed
========= ============================================ ======== ====== =========================

The counts are the plan's: 13 clusters at the top and 7 in the partition.

16.3 Cluster contents
---------------------

A cluster holds 15 cells that make any two-level function of four inputs
with a register and some drive: two ``INVx1``, a ``BUFx2`` and a ``BUFx4``,
two ``NAND2x1``, two ``NOR2x1``, an ``AND2x2``, an ``OR2x2``, an ``XOR2x1``,
an ``AOI22x1``, an ``OAI21x1``, an ``HB1xp67`` hold delay cell and one
``SDFHx1``, the scan flop that the functional flops use. The ``BUFx2`` and
one ``NAND2x1`` are SLVT, since a metal change cannot swap a threshold; the
rest take the threshold that most of the region's cells have. The cluster
beside ``tu_sync`` and the reset synchronizers also holds one
``DFFASRHQNx1``, the reset synchronizers' flop, since no scan flop has an
asynchronous reset; its D is tied low, its SETN and RESETN high, its clock
is on an ungated leaf, and it stays off the chains like them.

Every spare input has a tie cell of its own cluster (``TIELOx1``, or
``TIEHIx1`` for SETN and RESETN) at the region's threshold, so that an ECO
that takes one input frees no other and no input floats; 27 ties a cluster,
30 in the reset cluster. Spare outputs are open. Spares are not
``dont_touch``, so that the scan-input hold pass reaches their scan inputs.
Cells are named ``spare_REGION_N_CELL``, ties ``..._tie_PIN``, and the
tie nets ``spare_REGION_N_CELL_PIN``.

16.4 Clock and scan of the spare flops
--------------------------------------

A spare flop's clock pin goes on the nearest leaf of its domain that
release 1.1's rule for new flops allows: a net that a tree buffer drives
straight to flops, with only buffers from it up to the clock port, and none
of whose flops faces the PHY (captures ``rx_*`` or launches ``tx_*`` with
no register between) or captures ``tu_sync``. Every clock gate's leaf is
passed by: the merge's FIFO entries, the dump register, the
multiply-accumulate pipeline, the wire stages and the corner-turn write and
rotation registers are all gated. The stage traces each spare's clock from
its pin to the port again after it is connected and fails on a trace
through anything but buffers or on a leaf with a held register; the trace
is written into the spare list. ``make corr-spare-bad`` and ``make
top-spare-bad`` put the first spare scan flop of ``clk`` on the nearest
gated leaf and see the stage fail.

The spare scan flop has D tied low and SE on the scan enable net of the flop
that it is stitched ahead of. It is stitched into the nearest chain link of
its clock whose flops are no synchronizer stage, so that no spare stands
behind a synchronizer's first stage: the link's upstream net goes to the
spare's SI, and the spare's QN to the SI that the net fed. The stage writes
each chain's new length in the form of the stitch step, and the project's
scan check reads them there (``make check-scan``, ``make check-scan-top``).
The partition's four chains hold 645, 648, 649 and 647 flops (from 645,
646, 645 and 646), the top's own chains 1,070, 1,063 and 1,064 of ``clk``
(from 1,064, 1,061 and 1,061) and 67 of ``pclk`` (from 65), all within
1,500.

16.5 The spare stage
--------------------

The spares go into release 1.3's routed databases as a scripted stage that
keeps every release 1.3 cell where it is (``flow/spare_cells.tcl``, with
``flow/free_sites.tcl`` and ``flow/shift_hold.tcl``). Its steps are the
following:

1. The free space is the span of the fillers in each row, less the zones of
   Section 16.2. Each new cell takes the free site nearest its target, the
   cluster's centroid for a spare and the spare's place for its tie; no
   other cell moves.
2. The fillers under the spans taken are removed (listed in
   ``doc/spares``), the cells placed at their sites with the row's
   orientation, and the new nets (ties, the spare flops' leaves, scan links
   and scan enables) connected.
3. The clock trace check of Section 16.4.
4. The new nets and the nets whose pins changed (each spare flop's leaf,
   the chain link that it splits, the scan enable) are routed
   incrementally; their old wires are removed first.
5. In the partition, which has no routed ECO stage, the scan-input hold
   pass on the extracted database. The top's stage comes after routing and
   ahead of the routed ECO stage, whose ``tu_sync`` trim and hold pass
   then see the spares' leaf loads and scan links.
6. The holes are filled again under the prefix ``SPARE_FILL_``, and the
   database, the spare list and the removed fillers are written.

The hold pass holds every scan input to the routed margin of Section 15.5,
6 ps at FF on the flow's extraction, and a scan link that the stage made
(a spare's SI, or the SI that a spare's output drives) to 20 ps, the hold
that repair keeps in hand at both levels: such a link had no repair before
routing. Its buffers go into the free site nearest their pin, with every
other cell kept, so that the fillers removed for them are listed too.

The top's layout up to routing reads the partition's views of release
1.3's layout (``make corr-abstract``), which made release 1.4's routed
top release 1.3's byte for byte before its spare stage; the spare stage,
the routed ECO, the final stage, sign-off and the hand-off read the views
of the partition with its spares (``make corr-final-abstract``). The partition's LEF is the same
file, and its Liberty differs in a few pin capacitances.

In release 1.4, sign-off's frozen check compared each level with release
1.3's routed DEF, which ``make release-1.3`` builds from its commit, and
kept placement, ports, pin shapes and outline: no release 1.3 cell moved or
was removed. The partition keeps that check; the top keeps its ports, pin
shapes and outline, since it is laid out again from its synthesis
(Section 17). The
check does not count fill cells, and an ``except`` entry that names no
change fails the check, so the fillers removed for the new cells are listed
in ``doc/spares`` and not under ``except``.

The spare list of each level (instance, cell, threshold, place, region,
cluster, clock leaf, scan chain and the clock's trace to its port) and the
removed fillers are generated by the stage, committed under ``doc/spares``
(``make spare-lists``), compared by sign-off's rebuilt check and gathered
in the hand-off folder. Each level's layout picture marks the clusters.

16.6 Results
------------

Both levels were laid out again through the spare stage and signed off
with the figures recorded (runs c24 and t29, SIGNOFF PASS), and the
project's own checks passed on those layouts (run f29). The figures that
moved are given in the following table against release 1.3's release run
(c22, t27 and f27); ``runs/c23-t29-release-1.4.rst`` gives every figure and
its cause.

=============================== =================== =================== =======================================
Figure                          Release 1.3         Release 1.4         Cause
=============================== =================== =================== =======================================
standard-cell area              1,878.4 and         1,899.0 and         spares and ties (19.8 and 37.3 um2)
(partition, top)                3,604.8 um2         3,643.0 um2         and 11 and 13 hold buffers
hold at FF, sign-off            +18.0, +16.8 ps     +18.1, +16.3 ps     the top's: the leaf of
(partition, top)                                                        ``u_set0.read_valid`` took a spare
                                                                        flop, 0.40 ps later at FF
setup at SS, sign-off           +20.6, +99.8 ps     +20.6, +99.5 ps     clock arrivals on the spares' leaves
(partition, top)
insertion, flat, SS/TT/FF       544.7, 409.8,       549.1, 414.4,       latest sinks are spare flops at the
                                339.6 ps            343.2 ps            end of long leaf branches
skew, flat, SS/TT/FF            48.3, 50.9, 62.3 ps 52.7, 55.6, 66.0 ps the same
clock slew, sign-off, TT        27.2, 35.2 ps       41.8, 41.4 ps       at ``spare_adders_0_flop0`` and
(partition, top)                                                        ``spare_merge_1_flop0``, 50 and 44 um
                                                                        from their leaves' drivers
PHY lead, SS                    256.6 to 291.9 ps   256.6 to 292.3 ps   facing registers +0.40 ps at most
``tu_sync`` from the launch     +28.7, +18.0 ps     +28.7, +18.0 ps     unchanged: its leaf took no spare
SLVT share (partition, top,     5.77, 18.32,        5.74, 18.20,        spares mostly at RVT
flat)                           10.53%              10.45%
power, TT (partition, top)      62.02, 329.2 mW     62.04, 329.3 mW     spare flops' clocks and new wires
=============================== =================== =================== =======================================

The release run of commit bcd4efe (runs c25, t30 and f30) gave SIGNOFF PASS
at both levels at the release bars, passed every own check and rebuilt
release 1.3 to its checksums; its layouts and figures equal those of runs
c24, t29 and f29, and ``make release-1.4`` builds release 1.4 again
against that run's checksums (``release/release-1.4.sha256``). IR drop,
setup at TT and FF, the ``VDDA`` drop, the throughput, coverage, mutants
and every other target are as in release 1.3. Sign-off's frozen
check passes at both levels against release 1.3's routed DEFs with no cell
moved, resized or removed; 305 cells were added in the partition and 563
at the top. The scan chains hold the spares, and the scan check shifts
through all 20 of them.

16.7 Metal-only change method
-----------------------------

A later release changes a released layout in spare cells and wires alone.
Its steps are the following:

1. The RTL, the interface's register table, the model and the testbench
   change first; the RTL is synthesized again, and that netlist is the
   equivalence reference.
2. The change is mapped onto spares of the nearest cluster by their names
   in the spare list: a tie's net is cut from the input that the change
   takes, and the input joined to the change's net. The flop of a cluster
   is already clocked, balanced and scanned; taking it frees its D from
   its tie only.
3. Every net that the change does not touch, the clock nets first, is held
   as special wiring in a scratch session read from the DEF; only the
   changed nets are routed, and their wiring is spliced into the released
   layout. The router otherwise moves neighbouring wires and clock trunks
   even when they are marked fixed.
4. Sign-off's frozen check keeps the base layers (the same cells in the
   same places, fill included), ports, pins and outline against the
   released DEF, and holds the M8 and M9 supply layers.
5. With the base layers frozen, neither a threshold swap nor a new delay
   cell is left to repair a clock or hold shift: the clock arrival at every
   register, the PHY-facing and ``tu_sync`` capture registers above all, is
   compared with the released layout's (``make top-clock-compare``), and a
   spare buffer or hold cell of a cluster on the way is used where a path
   asks for it.

For release 1.5, STATUS bit 3 takes the merge's ``station_valid`` register
through one more term of the snapshot's select. In the top's layout of
Section 17 that register does not stand beside the PHY with the rest of the
merge but at the west end, at (15.7, 142.6) um, beside the STATION copy that
it qualifies and about 30 um (Manhattan) from the snapshot's bit 3 at (13.6,
170.9) um. The cluster ``status_0``, at (12.6, 164.4) um, stands between
them, and ``sync_0``, at (9.7, 133.5) um, below them; ``merge_0`` beside
the PHY serves the rest of the merge (``doc/spares/xeng_top_spares.csv``).
In release 1.4's top the register stood at (15.7, 149.3) um and the bit at
(6.3, 163.1) um.

17 Snapshot handshake change
============================

17.1 Change
-----------

The status block's snapshot register is loaded only outside the core reset,
and the core neither acknowledges nor reloads for a request that was
already high while it was in reset, until that request has fallen
(Section 7.4). A flag that the core reset sets and a low synchronized
request clears gates the acknowledge and the load. This is one register and
three gates in ``u_status``; nothing else in the RTL changes, and the
partition does not change. The testbench's ``test=core_reset`` run reads
MALFORMED 32 times across ``rst_n`` pulses of 3 and 200 ``clk`` cycles that
fall 13 to 41 ns after the edge that sees the setup phase, and each read
must end with its value from before the reset or with ``apb_pslverr`` and 0.

17.2 Layout
-----------

The top is laid out again from its synthesis by the flow of release 1.4:
floorplan, placement, clock tree, routing, the spare stage (Section 16.5)
and the routed ECO stage. The partition's layout is release 1.4's byte for
byte. Sign-off's frozen check keeps the top's ports, pin shapes and
outline against release 1.3's routed DEF, and the partition's placement,
ports, pin shapes and outline as in release 1.4. The spare stage found the
same 13 clusters by the same queries, each within 0.7 um of its part's
centroid, with 196 cells and 354 ties (37.28 um2, 1.07% of the top's
3,485.9 um2 of standard cells); 344 fillers were removed for them and 18
for the routed ECO's 12 scan-input hold buffers. The top's own chains hold
1,070, 1,064, 1,064 and 67 flops, the flag's register among them.

17.3 Results
------------

Both levels were signed off on commit 54b8880 with the figures recorded
(runs c26 and t31, SIGNOFF PASS), and the project's own checks passed on
those layouts (run f31). The figures that moved are given in the following
table against release 1.4's release run (c25, t30 and f30);
``runs/c26-t31-snapshot-handshake.rst`` gives every figure.

=============================== =================== =================== =======================================
Figure                          Release 1.4         Section 17          Cause
=============================== =================== =================== =======================================
setup at SS, sign-off, top      +99.5 ps            +90.9 ps            ``tu_sync`` to its capture register,
                                                                        on the new tree's arrival
hold at FF, sign-off, top and   +16.3 ps            +11.8 ps            ``scan_in[16]`` to the first flop of
flat                                                                    chain 16, at the port's budget
``tu_sync`` from the launch     +28.7, +18.0 ps     +27.2, +16.1 ps     the new tree and placement
insertion, flat, SS/TT/FF       549.1, 414.4,       552.9, 414.4,       latest at ``u_merge.entry[86]``
                                343.2 ps            338.9 ps
skew, flat, SS/TT/FF            52.7, 55.6, 66.0 ps 81.5, 68.4, 74.7 ps the new tree; within 100 ps
PHY lead, SS                    256.6 to 292.3 ps   266.0 to 280.3 ps   the new tree; window 140 to 340 ps
clock slew, sign-off, TT, top   41.4 ps             44.4 ps             at ``spare_set1_0_flop0``
standard-cell area, top         3,643.0 um2         3,485.9 um2         less repair at global route
SLVT share (top's own, flat)    18.20, 10.45%       15.36, 9.26%        the same
scan-input hold buffers, top    4,608 and 13        4,603 and 12        placement and routed ECO
=============================== =================== =================== =======================================

Setup in the partition and flat (+20.6 ps), power (62.04 and 329.2 mW),
IR drop, the ``VDDA`` drop, the throughput and the partition's figures are
as in release 1.4. Every target of Section 15 stands at 833 ps.
