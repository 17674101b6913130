.. ---------------------------------------------------------------------------
.. design_review.rst: review findings, fixes and covering runs
.. ---------------------------------------------------------------------------

============================
Kasai-XENG design review
============================

1 First review
==============

The plan was reviewed before any design work by working concrete cases through
it, covering ordinary operation, limits and errors, and the budgets. Every
finding is listed with its failing case, its severity, the fix or the reason
for none, and the test or run that covers it. Tests are named by their
testbench arguments. Every testbench run passes at both levels, on the RTL and
on the synthesized and final netlists (sign-off bench and gatesim checks, runs
c8 and t10), and layout runs are named as in the run table. A finding whose
covering runs were made only in part is marked partly run, and one that no
run covers yet is marked open.

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
     - Status
   * - DR-1
     - Each partition's transmit frame had its own header while the four
       partitions dump in lockstep. The merge had to hold three whole frames
       (about 55,000 flops), or a receiver filed three words in four under
       the wrong partition.
     - serious
     - One frame per round for all four partitions, with one header
       (sequence number, round) and the beats in the fixed order of
       *Kasai-XENG interface*, Section 4.4. One merge FIFO of nine 128-bit
       entries, sized for the 16-beat burst (*Kasai-XENG specification*,
       Section 4.2).
     - ``test=workload``, whose checker parses ``tx_data`` from the headers
       alone and checks all 4 x 576 beats of every round, passes at both
       levels. The top's cells are 6,898 at first synthesis (run t1), 8,858
       after the per-set registers (run t2) and 8,841 on the frozen RTL (run
       t7), against 14,000 planned.
     - passed
   * - DR-2
     - With one bank read per 128-bit row sent as two beats on one bus, the
       second beat left a cycle after the first and reached the partition's
       input register at edge 5.
     - serious
     - Each beat is its own bank read, with half-select and rotation in the
       read cycle, on the schedule of *Kasai-XENG specification*, Section 3.
     - The assertion ``beat_latency`` holds on every beat of every run at
       both levels, on RTL. Flat timing at SS meets setup on every path, the
       wire stage to the farthest partition included, with at least +29.6 ps
       (run f6). The testbench passes on the synthesized and final netlists
       (runs c5 and t7), but the assertion is part of the RTL and does not
       run there. A bench monitor bound to the bank and partition modules
       held the bound on both levels' netlists in a trial, and failed on a
       copy of the RTL with one extra register stage, but sign-off's design
       check rejects a bench that reaches inside the design, so it was not
       kept. On the netlists the bound rests on the equivalence of each
       netlist with the RTL (sign-off's equiv check, and ``make corr-equiv``
       on the partition). The bench's own port checks do not see an extra
       cycle on the sample path, because each partition starts a sample at
       its own slot.
     - partly run
   * - DR-3
     - Dumps ran only in spare slots of the next round's samples. After the
       last block or any pause the last round stayed in the accumulators, and
       the first round after reset dumped the cleared set as a frame of zeros.
     - moderate
     - The 40-slot counter runs whether or not samples arrive, a flag per set
       marks a finished round, and a cleared set is not dumped.
     - ``test=vectors case=stream``, with a finite stream and a pause,
       counting frames per round against the reference model, the first
       after reset included, passes at both levels.
     - passed
   * - DR-4
     - With write-back ``d`` cycles after the read, at ``d = 3`` the dump read
       and the zero write hit one address on one edge of the 1R1W macro, and
       at ``d >= 4`` no spare write slot was free.
     - moderate
     - The zero write goes through the write-back path ``d`` cycles after the
       dump read, into a free write slot. As built ``d = 3``, the dump read
       issues in slot cycle 36 and its zero lands at the end of cycle 0 of
       the next slot, where neither port is busy.
     - The 1R1W macro model flags a same-address read and write, or two
       writes, in one cycle in every run, and ``test=workload`` checks every
       dumped word. Both pass at both levels.
     - passed
   * - DR-5
     - An overrun dropped the group-0 packet of block N+2, its group-1 packet
       opened the freed set, and every later set paired group 0 of block k+1
       with group 1 of block k until reset. A ``tu_sync`` or ``rst_n`` inside
       a group-0 packet did the same.
     - serious
     - Only a group-0 packet claims a set. A group-1 packet is written only
       into the set that its own group 0 opened, or is dropped and counted. A
       dropped or cut group-0 packet takes its partner with it.
     - ``test=vectors case=overrun`` (one overrun), ``test=sync``
       (``tu_sync`` inside a group-0 packet) and ``test=core_reset``
       (``rst_n`` inside a packet), each checking later frames and the drop
       counters against the model. All three pass at both levels.
     - passed
   * - DR-6
     - With ``rst_n`` low for 1,000 cycles and ``presetn`` high, the snapshot
       handshake did not complete, and the APB port stalled for the whole
       reset or returned a stale value.
     - serious
     - The core reset state crosses into ``pclk``. While it is set, a
       core-domain access ends at once with ``apb_pslverr`` and the handshake
       is cleared.
     - ``test=core_reset``, with a read during the reset expecting
       ``apb_pslverr`` and a read in the first ``pclk`` cycle after the flag
       clears expecting the counter's value, passes at both levels. Every run
       also holds ``apb_pslverr`` low outside the last cycle of a transfer.
     - passed
   * - DR-7
     - A 240 ps PHY lead made of tree buffers shrank to about 130 ps at FF,
       and the PHY's internal clock landed about 110 ps after the registers
       facing it. Receive hold at SS was about 25 ps after derates.
     - serious
     - Lead near 300 ps at SS, inside the window of 140 to 340 ps at every
       corner, and about 60 ps of delay cells on ``rx_data``, ``rx_valid``
       and ``rx_sop`` (*Kasai-XENG specification*, Section 6).
     - The flat timing check measures the lead at 293.6 to 304.3 ps at SS,
       221.4 to 230.9 ps at TT and 181.2 to 189.4 ps at FF, inside the window
       (run f6). It times receive hold at SS and FF with the rest of the flat
       design, whose worst hold slack is +13.7 ps at SS and +4.0 ps at FF
       (run f6). The receive paths' own slacks were not recorded.
     - passed
   * - DR-8
     - Locked ceilings of 50,000 and 28,000 cells let the size check pass a
       netlist three times the plan.
     - moderate
     - No change. The ceiling is twice the plan because synthesis settings
       alone move the count by half. The plan stays at 25,000 and 14,000
       cells, the first synthesis is compared with it, and the 54%
       utilization catches a netlist that outgrows its outline.
     - First synthesis cell counts against the plan: 9,692 partition cells
       (run c1) against 25,000, and 6,898 top cells (run t1) against 14,000.
       On the frozen RTL the counts are 9,684 (run c5) and 8,841 (run t7).
       Floorplan check script on utilization: 54.0% at global placement (run
       c1), 54.6% placed (run c4) and 56.4% routed (run c5).
     - passed
   * - DR-9
     - A 240 um die left 4 um of rows under the PHY keep-out, and about 420 to
       490 east-west signals needed more than 80% of the M4 and M6 tracks
       there, before the PHY's own nets.
     - moderate
     - Die of 393.12 x 261.36 um, with a crossing at least 30 um tall and at
       least 20 um of rows under the keep-out (*Kasai-XENG specification*,
       Section 8.1).
     - Floorplan check script on the crossing height passes with 32.0 um and
       21.9 um of rows under the keep-out (run t2). The top's global route
       ends with six gcell edges (M2 and M6) over their adjusted capacity by
       six tracks in all, each with free tracks left, at 7.2% use overall.
       Detailed routing leaves no violation, and DRC and LVS pass (run t7).
       The track use at the cut under the PHY was not recorded for this
       layout.
     - passed

2 Second review
===============

The revised plan was reviewed again in the same way. The cases that it found
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
     - Status
   * - SR-1
     - A lost or short group-1 packet left its corner-turn set waiting for a
       partner for good. Two such losses locked both sets and stopped all
       input until reset.
     - serious
     - A group-0 packet that takes a set discards a partly filled set and
       reuses it (*Kasai-XENG interface*, Section 4.3).
     - ``test=vectors case=faults``, with two lost group-1 packets in
       succession, passes at both levels.
     - passed
   * - SR-2
     - Reading waited up to 39 cycles for the next 40-cycle slot, which used
       up the margin between a set's release and the claim of the block that
       needs it, and blocks were dropped as overruns at the full rate.
     - serious
     - All four beats of a sample are read in the first four cycles of the
       slot, and a group-0 packet claims a set at its first row. With the
       write register beside the banks, the set is free at most 5,126 cycles
       after its last word, against at least 5,131 for the claim
       (*Kasai-XENG specification*, Section 4.1).
     - ``test=workload`` at the full rate ends with OVERRUNS at 0 at both
       levels.
     - passed
   * - SR-3
     - ``tu_sync`` was constrained from ``clk`` with no launch insertion. Hold
       repair could add about 560 ps, which silicon, launching at 595 ps,
       sees as a late arrival that breaks setup.
     - serious
     - The budget counts from the top's own mean clock arrival, so hold
       repair sees a launch near its capture edge. The project's flat timing
       check times ``tu_sync`` again from a virtual clock at the chip's
       595 ps at SS and at 282 ps at FF, for setup and hold (*Kasai-XENG
       specification*, Section 7.2).
     - Sign-off's sdc check on the top (run t7). The flat timing check
       (``make check-flat``) gives setup and hold of +54.4 ps and +260.2 ps
       at SS and +313.0 ps and +50.1 ps at FF (run f6). A chip tree that is
       relatively faster at FF than the top's own is not covered.
     - passed
   * - SR-4
     - The core reset flag was asserted asynchronously into running APB
       logic, which could see it change in the middle of a transfer.
     - serious
     - Two more ``pclk`` flops after the synchronizer, and a four-phase
       snapshot handshake (*Kasai-XENG interface*, Section 6.2).
     - ``test=core_reset``. ``test=apb`` for snapshot reads and
       ``test=apb_reset`` for a request withdrawn under ``presetn``. All
       three pass at both levels.
     - passed
   * - SR-5
     - The block sequence number had two sources, the packet headers and a
       count restarted by ``tu_sync``, which could disagree in the frames.
     - moderate
     - Each set stores its header's number, and both frames of the block
       carry it. ``tu_sync`` only drops the partial block and restarts the
       sequence check (*Kasai-XENG interface*, Sections 4.3 and 5.7).
     - ``test=sync`` and ``test=vectors case=faults``, both passing at both
       levels.
     - passed

3 Findings from layout
======================

The first layouts of both levels found the cases listed in the following
table. Each is described in the record of the run named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
     - Status
   * - LR-1
     - One rotation register took the banks of both sets, which stand on
       either side of the PHY, and the bank read cycle crossed the die. Top
       placement missed setup by 283.5 ps on it (run t1).
     - serious
     - Each set has its own read enable, address, select and rotation
       registers beside its banks, held there by a placement region, and the
       set is chosen in the wire stage, so the four-edge bound holds
       (*Kasai-XENG specification*, Section 3.1).
     - Top placement meets setup at SS with +47.9 ps (run t2), the routed
       top with +95.5 ps (run t7) and the flat design with +29.6 ps (run
       f6). The assertion ``beat_latency`` holds in every run at both levels.
     - passed
   * - LR-2
     - Bank write data crossed from the framer south of the PHY to the far
       banks in one cycle, 264.0 ps short (run t1).
     - serious
     - One write register per set beside its banks. The last row reaches
       its bank a cycle later and the set is offered to the reader a cycle
       later, which takes one cycle of the set-release margin
       (*Kasai-XENG specification*, Section 4.1).
     - Top placement (run t2) and the routed top (run t7) meet setup at SS.
       ``test=workload`` ends with OVERRUNS at 0 at both levels.
     - passed
   * - LR-3
     - The scan ports were held to the core clock with the top's port budget
       in the functional mode, in which they carry no data, and missed by up
       to 335.7 ps (run t1).
     - moderate
     - In ``func`` the scan ports have false paths for setup only and keep
       their hold, because with ``scan_en`` at 0 no scan flop takes its chain
       input. Their setup is timed in ``shift``.
     - Top placement (run t2). Sign-off's sdc and exceptions checks pass on
       the constraints of commit c4ab604 and in run t7. Flat timing in
       ``shift`` meets setup with +4,256.1 ps at SS and hold with +4.0 ps at
       FF (run f6).
     - passed
   * - LR-4
     - An M5 track fell on the pin edge of the east accumulator column, and
       the first detailed route of the partition left 1,071 violations at
       its pins (run c2).
     - moderate
     - The macro script sets each column so that an M5 track crosses its
       pins 20 nm in from the edge, which moved the east column 18 nm west.
     - Detailed route with no violation (runs c2 and c5).
     - passed
   * - LR-5
     - The partition's ``scan_out`` ports had no buffer, and sign-off's
       electrical check failed them on the routed layout (run c2).
     - moderate
     - The scan stitch puts a buffer at every scan input and output.
     - Sign-off's electrical check passes in the partition's whole run (run
       c5).
     - passed
   * - LR-6
     - Hold at FF in the routed partition is +9.8 ps, under the 10 ps margin
       that the flow sets (run c2).
     - minor
     - No change. The slack is positive with the derates, and flat timing at
       FF is the final check.
     - Hold at FF is +8.3 ps in the partition's sign-off run (run c5) and
       +4.0 ps flat (run f6). Both are positive and both stay under the
       10 ps margin.
     - passed

4 Hand-off review
=================

The repository was reviewed as a block owner's hand-off before release, by
reading the views, the constraints and the checks as an integrator would
take them. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
     - Status
   * - HR-1
     - The accumulator macro ``fakeregfile_128x64`` was timed by the
       project's estimated view, with 200 ps from clock to output, where the
       kit's own Liberty view gives 218 ps. After the 10% derate every path
       from a macro read port was timed about 20 ps early.
     - serious
     - The kit's view is read everywhere: synthesis, layout, the partition's
       abstract, sign-off, the flat timing check and the power check. It is
       typical only and keeps the 10% derate. The estimated view and its
       generator are removed. The simulation model stays, because the kit's
       model has other ports.
     - The worst read-port path of the partition in ``func`` at SS, timed
       alone, was +622.3 ps with the estimate on the layout of run c6
       (``g_slice[7]``, ``rdata_out[1]`` to ``read_data[1]``, 220.0 ps from
       clock to output with the derate) and is +608.9 ps with the kit's view
       on the layout of run c8 (``g_slice[4]``, ``rdata_out[25]`` to
       ``read_data[25]``, 239.8 ps). The partition's sign-off gives setup
       +31.2 ps at SS and hold +9.8 ps at FF (run c8), and flat timing
       +31.2 ps and +3.4 ps (run f9).
     - passed
   * - HR-2
     - ``scan_en`` was never timed. ``func`` and ``shift`` both held it by
       case analysis and layout removed its setup, so no mode timed
       ``scan_en`` to the scan multiplexers and the clock-gate test enables.
     - moderate
     - In ``shift`` ``scan_en`` is free, with the tester budget of the chain
       inputs (6,000 ps at the partition and 4,500 ps at the top, of the
       10 ns shift period), while ``scan_mode`` is still held at 1. ``func``
       still holds ``scan_en`` at 0.
     - Sign-off in ``shift`` at SS, where the worst setup path starts at
       ``scan_en``: +3,145.4 ps in the partition (run c8) and +2,702.2 ps in
       the top (run t10). Flat ``scan_en`` slacks, setup and hold, are
       +2,708.1 and +75.7 ps at SS and +4,089.6 and +21.8 ps at FF (run f9).
     - passed
   * - HR-3
     - Sign-off solved ``VDDA`` at the PHY view's own power, 47 uW, not at the
       specified 60 mA. At 60 mA the drop was 3.44%, over the 2% share, with
       the four ``VDDA`` bumps a quarter of the PHY's height from its ends,
       on the routed top of commit 3e1c88a, whose straps and bumps are
       those of run t8.
     - serious
     - The ``VDDA`` bumps stand one bump row (28.8 um) apart, centred on the
       PHY. An own check (``make check-vdda``) solves ``VDDA`` at 60 mA on
       the routed top (*Kasai-XENG specification*, Section 9.3).
     - ``make check-vdda`` gives 1.29% (9.04 mV) at 60 mA (run f9). Its bad
       input, one bump of four, reads 4.95% and fails in sign-off's fault
       ``vdda_one_bump`` (run t10).
     - passed
   * - HR-4
     - The hand-off SDC were the project's constraint files, which read one
       another and a helper script of the sign-off tool, so they did not
       stand alone.
     - moderate
     - ``make handoff`` writes plain SDC for each level, mode and corner,
       resolved by the timer on the signed-off netlist and parasitics, with
       no ``source`` or procedure, times in ps and loads in fF.
     - ``make check-handoff`` times each level and the flat design from the
       hand-off folder alone and compares 24 figures with sign-off and the
       flat check. All are within 0.5 ps, the worst 0.42 ps (run f9).
     - passed

5 Testbench status
==================

The testbench has 12 runs: ``test=workload``, ``test=vectors`` with the cases
``stream``, ``faults`` and ``overrun``, and ``test=core_reset``,
``test=apb_reset``, ``test=sync``, ``test=apb``, ``test=extremes``,
``test=packets``, ``test=scan_reset`` and ``test=long_count``. All of them pass
at both levels. The figures of sign-off's function checks are given in the
following table. Runs, throughput, gate-level runs, mutants and coverage come
from the whole sign-off runs c8 and t10, which the release runs c9 and t11
repeated with the same figures, and CI runs the coverage check at both
levels from commit 75f0c37.

============================== ==================== ==================
Figure                         ``xeng_top``         ``xeng_corr``
============================== ==================== ==================
runs passing on the RTL        12 of 12             12 of 12
runs passing on the netlists   12 of 12             12 of 12
throughput, ``test=workload``  106.17 Msamples/s    106.17 Msamples/s
mutants caught, all            29 of 30             29 of 30
mutants caught, control        19 of 20             18 of 20
line coverage of the RTL       100% of 517 lines    100% of 148 lines
branch coverage of the RTL     100% of 208          100% of 49
============================== ==================== ==================

The partition is tested through the top, as its four instances. The
surviving mutants stand as listed misses until a test catches them, and
both levels are within sign-off's bars of 26 of 30 and 14 of 20.

At 833 ps, on the testbench of Section 9, both levels pass all 12 runs on
the RTL and on both netlists, the throughput is 119.93 Msamples/s, the top
covers 100% of 565 lines and 232 branches and catches 29 of 30 and 19 of
20 mutants, and the partition 100% of 148 lines and 49 branches and 29 of
30 and 18 of 20 (runs t26 and c21). The release run of release 1.3, with
the testbench as locked, repeated every one of these figures (runs c22 and
t27).

6 Release 1.1 review
====================

The change of release 1.1, the station number and its ECO on release 1.0's
routed top (*Kasai-XENG specification* of release 1.1, commit 682cc9f,
Section 13), was reviewed in one
pass before its RTL was written. The review was given the requirements, the
specification and the change, and worked cases through them by reading,
edge by edge for the handshake. CR-1 to CR-5 were found on the plan of the
change and fixed there. CR-6 to CR-10 were found on the change as
*Kasai-XENG interface* first stated it, and were fixed in that document
(Sections 4.4, 6.1 and 6.3) and in the specification. Each finding is listed
with the testbench run or the run of the ECO that covers it, and the
status column gives the verdict of that run.

The findings are listed in the following table. ``S`` is the ``pclk`` edge
at which a STATION write starts, ``L`` the edge that loads the holding
register, ``R`` the first edge that sees ``STATE.core_in_reset`` at 1 and
``T`` the first that sees it at 0 again, as in *Kasai-XENG interface*,
Section 6.3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
     - Status
   * - CR-1
     - With STATION in the ``clk`` domain, a 100 ns ``rst_n`` pulse cleared
       it. ``STATE.core_in_reset`` read 1 for only about 120 ns, so polling
       software missed it, and from about 7.7 us later every frame carried
       station 0 until software wrote again. Frames could also leave before
       the first write, because ``rx_enable`` is 1 after reset.
     - serious
     - STATION is a ``pclk`` register kept through a core reset. The core
       keeps a copy with a valid flag in header bit 24, which a core reset
       clears. Once the core is out of reset, the APB side sends STATION
       again if it was written since ``presetn`` (*Kasai-XENG interface*,
       Section 6.3).
     - ``test=station_core_reset``, with ``rst_n`` alone in mid-traffic and
       flag 0 expected until the resend and the written number after it, and
       ``test=station``, with flag 0 expected in frames before the first
       write.
     - pass
   * - CR-2
     - A request rose and ``rst_n`` pulsed for 3 ns. The request
       synchronizer has no reset, so the core loaded the number after its
       reset while the APB side ended the write in error. With ``rst_n``
       falling 0.2 ns after the acknowledge was sampled, the write ended
       OKAY with the copy at 0.
     - serious
     - STATION is updated when the write starts, and the resend follows
       every core reset, so every race ends with the copy equal to STATION.
       No STATION write ends in error, and the interface gives the outcome
       of each race by its edges.
     - ``test=station_core_reset``, with ``rst_n`` pulses of a few ns at
       each phase of a STATION write's handshake and the header after the
       resend checked against STATION.
     - pass
   * - CR-3
     - The frozen check of the layout against release 1.0 would have failed
       on the change's own edits. Sweeping dead gates removes cells of release 1.0,
       and resizing a locked cell changes its footprint, while only the
       added flops were to be listed.
     - moderate
     - The swept cells are listed as exceptions of the frozen check, with
       their reason, and no cell of release 1.0 is resized
       (*Kasai-XENG specification* of release 1.1, Section 13.2).
     - Sign-off's frozen check on the ECO's layout, with its counts of
       removed, moved and resized cells in the record of run
       t13.
     - pass
   * - CR-4
     - The plan gave 60 to 100 cells for the patch. The next states of
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, the handshake
       registers and ``tx_data[23:17]`` all change, and copying their cones,
       the merge FIFO's read multiplexer included, comes to 250 to 400 cells
       beside the merge and the register block.
     - moderate
     - The patch is the smallest change that equivalence proves. A register
       whose old cone stays valid gets a select at its input instead of a
       new cone (``tx_data[24:17]``, selected by ``header_send``). The plan
       takes its count from the 1.1 synthesis and the patch, about 25 flops
       and 150 to 400 cells.
     - The patch's counts in the record of run t13
       (*Kasai-XENG specification* of release 1.1, Section 13.3), the
       frozen check's count
       of added cells, and sign-off's equiv check of the final netlist
       against the 1.1 netlist.
     - pass
   * - CR-5
     - ``tx_data`` loads at the edge after ``header_send``, and the header
       is at the pins in the cycle after that edge. If the copy loads at that
       same edge, it holds the new number in the cycle in which the header is
       sent, but the header carries the old one, so a bench written from the
       rule failed.
     - moderate
     - A header carries the copy and its flag as they stood in the cycle
       before ``tx_sop`` rises (*Kasai-XENG interface*, Sections 4.4 and
       6.3).
     - ``test=station``, which loads the copy at the edges before, at and
       after a header's ``tx_sop`` rise and checks each header against the
       model.
     - pass
   * - CR-6
     - A STATION write whose handshake had not started at ``R`` was neither
       cancelled nor ended. With ``R = S + 1`` the load rule had no term for
       the core reset, so the holding register loaded at ``R`` and the
       request rose during the reset, where nothing withdrew it. The write
       then waited for an acknowledge that the core could not give, and the
       APB bus stalled for the whole core reset. ``R = S + 2`` and a write
       queued behind a resend were undefined in the same way. The core later
       answered the stale request, and a write made during the reset could
       take that stale acknowledge as its own, leaving the old number in
       the copy with flag 1 while STATION held the new one. The race table
       gave outcomes that the rules did not produce.
     - serious
     - The load needs ``STATE.core_in_reset`` at 0. At ``R`` a loaded
       holding register is dropped, a request in flight is withdrawn and a
       STATION write in progress ends OKAY, and no request rises while the
       flag is 1. The resend loads under the same rule at the first edge at
       or after ``T`` that allows it. The race table is keyed on ``R``
       against ``L`` and ``L + 1`` (*Kasai-XENG interface*, Section 6.3).
     - ``test=station_core_reset``, with ``R`` at ``S + 1``, ``S + 2`` and
       ``S + 3`` of a write and a core reset of 10 us with a write of another
       value during it. The write must end OKAY at ``R``, and the header
       after the resend must carry STATION with flag 1. That no request
       rises while ``STATE.core_in_reset`` is 1 is not asserted, since the
       bench sees the ports alone; it rests on the load condition of the
       RTL.
     - pass
   * - CR-7
     - The specification did not describe the change. Its crossings section
       said that no other exception crosses between the clocks, while the holding
       register to copy path is a new data crossing that needs the same
       bound and stability argument. A stitch into the nearest chain that
       appends at the chain's end could put a new synchronizer pair at a
       chain end or split it. The chain lengths, the count of registers that
       the reset bypass reaches and the APB pipeline no longer described the
       design.
     - moderate
     - The specification gives the station handshake with its 941 ps bound
       (Sections 1.1, 3.2 and 7.4), the chain lengths and bypass count of
       the ECO run (Sections 7.1 and 10) and the change itself (Section
       13). The stitch puts each new synchronizer pair in as two adjacent
       links after the nearest old flop of its domain, never behind a first
       stage.
     - ``make check-scan-top`` through all 20 chains with the new lengths
       (run f11), and sign-off's crossings check with the new
       data crossing bounded (run t13). The adjacency of the pairs is shown by the
       stitch lines of the ECO session in the record of that run, and no
       check tests it.
     - pass
   * - CR-8
     - Outcomes were given as ranges where the edges fix one value. An
       unhindered write has its acknowledge seen at ``S + 5``, so exactly 5
       wait states, and 4 needs a one-flop synchronizer, which a bench that
       accepts 4 or 5 passes. A write behind a resend (``S = T``) takes 11,
       and no bound was given. "Unless a newer value is waiting" was not
       defined, so a write that repeats the resend's value could end after
       4 or after 11 wait states. After ``presetn`` with ``P`` after
       ``L + 1`` the core always loads the new number, but the text allowed
       the old copy too.
     - moderate
     - Exactly 5 wait states unhindered, at most 11 behind a resend, a
       handshake of its own for every write that starts while another is
       loaded or in flight, even with the same value, and the new number
       with flag 1 after an APB reset with ``P`` after ``L + 1``, unless
       the core is in reset (*Kasai-XENG interface*, Section 6.3).
     - ``test=station`` (exactly 5 wait states on every unhindered write),
       ``test=station_core_reset`` (at most 11 behind a resend, with the
       same and with another value) and ``test=station_apb_reset``
       (``presetn`` in mid-write, the new number with flag 1 in the next
       header).
     - pass
   * - CR-9
     - *Kasai-XENG interface*, Section 6.1 said without condition that a
       STATION write waits until the core has the number. A write while
       ``STATE.core_in_reset`` is 1 ends at once, a write ended at ``R``
       ends before the core has the number, and after ``presetn`` STATION
       reads 0 while the headers carry the last number with flag 1. No
       register shows the copy's flag.
     - minor
     - Section 6.1 limits the sentence to writes while the core is out of
       reset and refers to Section 6.3 for both resets. The read-only flag
       that the review suggested is not added. Software learns that the
       core has the number from the end of its write, and a receiver reads
       the flag in each header. The gap is listed as a known risk
       (*Kasai-XENG specification*, Section 12).
     - ``test=station_core_reset`` and ``test=station_apb_reset``, with
       STATION read after a write during a core reset and after ``presetn``
       and compared with the next header.
     - pass
   * - CR-10
     - The header rule was anchored on ``tx_sop`` rising, and the port did
       not tie ``tx_sop`` to ``tx_valid``. With ``tx_sop`` high while
       ``tx_valid`` is low and the header word taken a cycle later, the rule
       gives the old number and a bench keyed on the word's transfer the new
       one. The same held for a ``tx_sop`` kept high across a core reset.
     - minor
     - ``tx_sop`` is high, with ``tx_valid``, only in the one cycle in which
       the header word is sent, and the rule is anchored on that cycle
       (*Kasai-XENG interface*, Section 4.4).
     - The bench's transmit checker, which fails on ``tx_sop`` without
       ``tx_valid`` in every run, and ``test=station``, which loads the copy
       at the edge that sends a header and at the edge before it.
     - pass

Cases that the review found sound include back-to-back writes, the
stability of the holding register in the normal flow and after a
withdrawal, an APB reset in mid-write, both resets together in either order
of release and the resend racing a new write. No STATION access ends with
``apb_pslverr`` in any of them.

7 Release 1.2 review
====================

The change of release 1.2, the squarer partition and the smaller top
(*Kasai-XENG specification* of release 1.2, commit a432df4, Section 14),
was reviewed in three passes. The
plan of the change was reviewed first, given the requirements and the
change, by working the outline, the pins, the IR drop, the clocks and the
accumulate loop against their budgets by reading. That pass found AR-1 to
AR-4, which were fixed in the plan before any layout. The floorplan change
was then reviewed twice by one reviewer, given the requirements, the
specification and the change, after the placement comparison of run c12.
The first of those reviews read the back-to-back arrangement of the middle
macros, which was the one chosen at that time, and found FR-1 to FR-10. Its
finding FR-5 led to a new comparison, and the stacked arrangement was
chosen after it. The second review read the stacked arrangement and found
FR-11 to FR-15.

7.1 Review of the plan
----------------------

The findings on the plan are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
     - Status
   * - AR-1
     - The core of a 341.28 um die is 336.96 um wide and the bank band
       280.16 um. With the PHY centred, the westmost bank's pin channel
       starts at x 30.5 um, so each end keeps about 28 um, and leaving 55 um
       at the west end would move the PHY about 27 um off centre.
     - moderate
     - The band stays centred, with about 28 um at each end. The APB block
       and the root of the clock tree go into the west end.
     - The top's floorplan check: PHY centre -0.016 um, bank pins facing
       logic, and the west-end target, which finds the APB registers and
       the clock root west of the bank band at 18.6% fill of its rows
       (run t18).
     - pass
   * - AR-2
     - Three macros stacked from the first M4 step reach y 101.90 um in a
       core whose top is at 102.06 um, so the columns take both ends of the
       pin edge, and the two other macros cannot stand there.
     - moderate
     - The two other macros go into the south half, either back to back
       between the columns with their pins facing outward, or stacked in
       the middle with the datapath split around them. Both were built.
     - The placement comparison (run c12) and the partition's floorplan
       check, with the middle-macro target added after FR-14 (run c14).
     - pass
   * - AR-3
     - A bump pitch derived from the top's average power density
       (3.9 W/mm²) allows about 1,580 um² a bump, while the worst drop lies
       inside a partition, at its own 7.1 W/mm².
     - moderate
     - The bumps stay at 19.2 x 28.8 um and the M7 straps at 5.4 um a net.
       The first sign-off of the new top read 2.14% on VSS at ``u_corr2``
       (run t15), over the 2% of the top, so the M8 straps went from 9.6 to
       4.8 um a net.
     - Sign-off's IR check with its worst node read for all four
       partitions (runs t15 and t18, Section 7.3).
     - pass
   * - AR-4
     - The die steps in 2.16 um. A partition of 395 rows gives a die of
       78,634 um², and one of 396 rows 80,374 um², over the goal.
     - moderate
     - The partition has at most 395 rows. It has 382.
     - The die that the top's floorplan script prints (341.28 x 226.80 um)
       and sign-off's die-area goal, 77,402 um² (run t18).
     - pass

7.2 Review of the floorplan
---------------------------

The findings of both floorplan reviews are listed in the following table.
FR-1 to FR-10 were found on the back-to-back arrangement, and FR-11 to FR-15
on the stacked one.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
     - Status
   * - FR-1
     - The banks of ``u_set0`` were clocked at 551 to 577 ps at SS, up to
       60 ps after the registers around them, because the leaves under a
       set's banks are late once the wire of 85 um or more up to the pin is
       added.
     - serious
     - Each bank's branch buffer is fed through a large feed buffer beside
       the driver of an upper tree net, chosen so that the bank arrives with
       the registers, and delay stages of three kinds make up the rest.
     - The clock step's log (banks at 478 to 501 ps against registers at
       482 to 517 ps, run t18) and the flat check's skew at every corner
       (run f15).
     - pass
   * - FR-2
     - The top's first ``VDD`` M9 strap stands about 18 um from the core's
       west edge and the last ``VSS`` strap about 18 um from its east edge,
       so the end partitions' bumps serve about 44% more area than the
       middle ones. The specification had said that the end partitions were
       no worse.
     - moderate
     - The IR check's worst node is read for all four partitions, and the
       specification gives the drop of each (Section 9.3). The end
       partitions are not the worst: the drop is set by the run from a
       partition's M6 pins along M7 to M8 (AR-3).
     - Runs t15 and t18, Section 7.3.
     - pass
   * - FR-3
     - The PHY clock-pin lead was set by a rule on one margin, while both
       the upper margin at SS and the lower one at FF bind, and routing had
       moved the lead of release 1.1 by 10 to 18 ps from its estimate.
     - moderate
     - The clock step keeps the delay-stage kind that maximizes the smaller
       of the two margins and removes a stage that does not help
       (*Kasai-XENG specification*, Section 6.2).
     - The flat check's PHY lead at SS, TT and FF (run f15), within the
       window with 18.6 ps to its top at SS and 51.6 ps to its bottom at
       FF. The clock step had balanced its estimate at 25.5 and 24.0 ps
       (run t18), and routing moved the lead again, so the margin at SS is
       under release 1.1's 20.9 ps (run f12) and the lead did not move
       nearer the window's middle (*Kasai-XENG specification*, Section 12).
     - pass
   * - FR-4
     - The flat check read the parasitics of whatever layouts sign-off had
       last extracted, and timed the design without error when they
       belonged to another layout.
     - moderate
     - The flat check fails when a driver with loads has no parasitics.
     - ``make check-flat-bad``, which times the top on the partition's
       parasitics and must fail (run f14 on the layout of run t17, and run
       f17 on that of run t18, with 20,832 nets bare).
     - pass
   * - FR-5
     - The placement comparison timed ideal clocks and counted a macro's
       nets by their first net only, so its figures did not show what the
       tree and repair made of each arrangement.
     - minor
     - The comparison times the built tree with propagated clocks, goes on
       to global route, and traces slice wires through buffers. The
       stacked arrangement was chosen on its figures.
     - Run c12.
     - pass
   * - FR-6
     - The specification still described release 1.1's partition in
       Sections 8, 9 and 11.
     - minor
     - Sections 6, 8, 9, 11, 12 and 14 were rewritten for release 1.2.
     - This specification.
     - pass
   * - FR-7
     - The grid script's comment gave a clearance threshold that the code
       did not use.
     - minor
     - The comment now states the code's rule (a pair may stand over a
       macro from half a micron inside its pin edge).
     - No test. The grid's log line reports the clearance (3.64 um).
     - pass
   * - FR-8
     - The flow repaired hold with 10 ps in hand, under the few picoseconds
       that a partition loses flat and that routing moves a shift path.
     - minor
     - Repair keeps 20 ps at both levels, and the top's scan inputs keep
       40 ps at FF (*Kasai-XENG specification*, Section 12).
     - Sign-off's hold at every mode and corner (runs c14 and t18) and the
       flat check (run f15).
     - pass
   * - FR-9
     - The top's scan ports stood beside ``u_corr0``, where no rows are, so
       their input buffers were placed far from them.
     - minor
     - The scan ports moved up into the crossing, beside the partitions'
       scan pins, in release 1.1's order.
     - The top's floorplan check (ports on the west edge) and sign-off's
       frozen check of pin order (run t18).
     - pass
   * - FR-10
     - The top's check that a bank's pins face logic measured the room to
       the die's edge, not to the core's.
     - minor
     - The room is measured to the core's edge.
     - The top's floorplan check (run t18).
     - pass
   * - FR-11
     - The M9 offsets drop the strap of one rail at each end of the core, so
       the end partitions were estimated to reach 1.9% on ``VDD`` and 2.0%
       on ``VSS``, against the top's 2%.
     - serious
     - Not built as proposed. The measured drop is set by the run along M7
       to M8 over a partition, not by the end straps: in run t15 the worst
       node was in ``u_corr2``, a middle partition. The M8 straps went from
       9.6 to 4.8 um a net (AR-3).
     - Sign-off's IR check for all four partitions (run t18, Section 7.3).
     - pass
   * - FR-12
     - The trunk ran level with the clock pin, inside the PHY's keep-out,
       so legalization moved its end buffer about 7 um after the PHY's and
       the partitions' arrivals had been set.
     - minor
     - The trunk runs 1 um below the keep-out.
     - The routed DEF, with the end buffer 0.38 um east and 0.25 um south
       of the place that the clock step gives it (run t18), and the flat
       check's PHY lead (run f15).
     - pass
   * - FR-13
     - The run that decided the arrangement had no record, and a top
       figure was cited from a run that had not been made.
     - moderate
     - The record of run c12 gives both arrangements' figures and pictures
       and the reason for the choice, and the specification cites only
       runs that were made.
     - ``runs/c12-partition-arrangements.rst``.
     - pass
   * - FR-14
     - The partition's floorplan check did not check the middle macros'
       orientation, so the stacked pair with both pins facing west would
       have passed.
     - minor
     - A middle-macro target: stacked on the centre line within 0.1 um,
       the lower one R0 with its pins west and the upper one MY with its
       pins east.
     - ``make corr-check-bad`` and sign-off's planted floorplan faults,
       which mirror the upper middle macro and must fail the target
       (run c14).
     - pass
   * - FR-15
     - The flat check's ``tu_sync`` launch at FF, 282 ps, was derived from
       release 1.0's tree and never checked against the new one.
     - minor
     - The flat check scales 595 ps by this layout's earliest sink at FF
       over its latest at SS, and fails if 282 ps is later than that.
     - ``make check-tu-sync-launch`` in the flat check, 282 ps against
       289.8 ps (run f15), and ``make check-flat-bad``, which must fail with
       a launch of 400 ps (runs f14 and f17).
     - pass

7.3 Drop at each partition
--------------------------

The worst node of sign-off's IR check in each partition is given in the
following table, with the first sign-off of the new top (run t15, M8 straps
1.6 um wide every 9.6 um a net) beside the final one (run t18, 1.4 um wide
every 4.8 um). Each node lies on the partition's middle M6 pin row, at the
partition's centre. The partition's own drop, solved at its own level, comes
on top of these figures: 0.72% on ``VDD`` and 0.51% on ``VSS`` (run c14).

============ ============ ============ ============ ============
Partition    ``VDD`` t15  ``VSS`` t15  ``VDD`` t18  ``VSS`` t18
============ ============ ============ ============ ============
``u_corr0``  1.29%        2.11%        0.99%        1.67%
``u_corr1``  1.31%        1.81%        0.89%        1.48%
``u_corr2``  0.86%        2.14%        0.56%        1.72%
``u_corr3``  1.57%        1.86%        1.18%        1.50%
============ ============ ============ ============ ============

The end partitions (``u_corr0`` and ``u_corr3``) are not the worst on
``VSS``, and ``u_corr3`` is the worst on ``VDD`` by 0.19% over ``u_corr0``.
The drop follows how far a partition's centre lies from the nearest M9 and
M8 strap of the rail, not whether the partition stands at the end of the
row.

8 Release 1.3 review
====================

The change of release 1.3, the 1.2 GHz grade (*Kasai-XENG specification*,
Section 15), was reviewed on its plan, before any layout, by reading the
budgets at 833 ps, the ``tu_sync`` window, the IR drop, the partition's
utilization and the hold repair against release 1.2's documents,
constraints and run records. The review found SG-1 to SG-4, all serious,
and each was fixed in the plan of the change. Their covering runs are the partition's sign-off (run c19), the
top's sign-off (run t24) and the flat and project checks on those layouts
(run f24).

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
     - Status
   * - SG-1
     - The ``tu_sync`` path was to be sized to the middle of its window
       from the chip's launch, while the flow's hold repair timed it from
       the top's mean arrival (273 ps at FF in run t20) with its 20 ps
       margin. Repair would then add 30 to 40 ps more hold delay at FF than
       the launch at 282 ps needs, 60 to 90 ps at SS, and push the path
       past the setup bound from the launch at 595 ps. The 75 ps setup
       margin would not stop it, because under the top's own constraints
       the path keeps about +130 ps.
     - serious
     - The layout's constraints time ``tu_sync`` from the chip's launch,
       595 ps late and 282 ps early, so that setup and hold repair aim at
       the window. The capture register stands at the pin, SLVT delay cells
       balance the two margins, and repair keeps the register and the cells
       before it. Routing moved the window by about 12 ps against setup
       (+7.7 ps and +21.9 ps on the first top, run f23), so a routed ECO
       stage changes the thresholds of the path's cells on the extracted
       wires, which moves no cell and no wire. Sign-off's constraints keep
       the budget against the mean arrival (*Kasai-XENG specification*,
       Section 15.3).
     - The flat check's ``tu_sync`` setup at SS from 595 ps and hold at FF
       from 282 ps: +28.7 ps and +18.0 ps (run f24). The path holds
       ``input48`` (``BUFx2``), ``clk_sync_delay_1`` to ``_3`` (``BUFx4``),
       ``clk_sync_delay_4`` (``BUFx2``) and the AND gate ``_15851_``
       (``AND2x2``), all SLVT, before ``u_framer.sync_pulse``
       (``SDFHx4``, LVT). The ECO stage changed ``input48`` and ``_15851_``
       from RVT (run t24).
     - pass
   * - SG-2
     - The top's worst node (``VSS`` at ``u_corr2``, 1.72% in run t20)
       follows the partition's current, which scales fully with the clock:
       ``1.72 x 941 / 833 = 1.94%`` of the top's 2%, before the faster
       netlist's extra cells. The M8 straps already stand at the kit's
       spacing for wide wires, and the bumps belong to the frozen die, so
       the plan's remedy had no room.
     - serious
     - The estimate is 1.94%. M7 straps of their own stand over each
       partition and its halo every 2.7 um a net, 0.544 um wide and
       0.806 um apart, instead of the core's 5.4 um, where most of the drop
       lies between the partition's M6 pins and the M7 straps (10 of
       13.7 mV in run t6). M8 and the bumps are unchanged
       (*Kasai-XENG specification*, Section 15.4).
     - Sign-off's IR check at the top with its worst node read for each
       partition, and the sums with the partition's own drop per rail:
       0.954% ``VDD`` at ``u_corr3`` and 1.404% ``VSS`` at ``u_corr0``
       (run t24), with the partition's 0.807% and 0.745% (run c19) summing
       to 1.76% and 2.15% of the 3%. In each partition
       ``VDD`` reads 0.601%, 0.936%, 0.503% and 0.954% and ``VSS`` 1.404%,
       1.005%, 1.384% and 1.056%, ``u_corr0`` to ``u_corr3`` (run t24).
     - pass
   * - SG-3
     - Synthesis at 833 ps, first among the levers, maps all 9,717 cells
       again. In the frozen core of 7,372 um² one point of utilization is
       74 um², about 4% of the partition's logic, and the plan accepted a
       netlist over 55% as a reported miss of the 54% target, while the
       loop missed by only about 2 ps. The plan also named the failing path
       wrongly. It runs from ``u_mac.product[270]`` through the accumulate
       adder to slice 7's ``write_data[46]``, and the macro's read data is
       registered.
     - serious
     - Threshold swaps on the loop come first, at no cost in area, then
       synthesis at 833 ps only for the path groups that swaps cannot
       close, then the write side's placement, and the adder's structure
       last. The placed utilization stays at 54% in the floorplan check's
       band. Swaps alone closed the loop, and the netlist is release 1.2's
       (*Kasai-XENG specification*, Section 15.2).
     - The placed utilization from the floorplan check, 54.5% at global
       placement, the partition's SLVT share, 5.77%, and the worst setup
       slack at SS in run c19: +44.2 ps at global placement with ideal
       clocks (the loop +95.0 ps), +17.0 ps after the tree's repair,
       +9.0 ps after global route's and +20.6 ps in sign-off.
     - pass
   * - SG-4
     - The pre-route margin on scan inputs is applied in the clock step, so
       where a routed repair could not reach would be known only after a
       second layout. With 20 ps before routing the routed top of run t16
       kept +1.6 ps of shift hold at FF, so a routed margin above the 19 ps
       loss would buffer a large share of the top's scan inputs again after
       routing, in the crossing and the bank band, where congestion is
       highest.
     - serious
     - The pre-route margin is set by region from the losses that release
       1.2's top measured: 40 ps in the crossing and the bank band, 25 ps
       in the west end and 40 ps in the partition row, which was never
       measured. An ECO stage on the routed database buffers the scan
       inputs still under 6 ps with the flow's extraction, which covers its
       gap of at most 4.5 ps to sign-off's (*Kasai-XENG specification*,
       Section 15.5).
     - Shift hold at FF in sign-off and in the flat check, +16.8 ps on
       the scan input of ``u_set0.read_valid`` (runs t24 and f24). The ECO
       stage's repair count, 0 in run t24, where the worst scan input had
       17.4 ps with the flow's extraction. Scan-input hold buffers 4,608 in
       run t24 against 5,335 in release 1.2 (run t20).
     - pass

The review found the rest sound by reading: the partition's port budgets of
500 ps and 303 ps, the APB crossings and reset bounds following the core
period, insertion, skew and the PHY lead not depending on the period, power
of about 330 mW, ``VDDA`` at 1.29%, the bench's input limit of 512 samples in
5,125 cycles (119.93 against the goal of 119.7 Msamples/s) and a ``tu_sync``
window of about 55 to 60 ps. It also estimated receive capture at about
+340 ps and transmit setup into the PHY at about +68 ps. Sign-off measures
far less on the receive side: +188.0 ps at FF on release 1.2's layout timed
at 833 ps (run t22) and +142.3 ps at SS on release 1.3's top, where
transmit setup into the PHY has +125.1 ps (run t24). The review did not
cover the testbench, whose run ``test=apb,station`` could not reach its own
coverage goal at 833 ps, so the top's coverage, mutant and gate-level
checks, which need that run to pass, stayed open in runs t24 and t25.
Section 9 gives the finding and its fix.

9 Testbench at any core period
==============================

The release run of release 1.3 showed a bench goal that was reachable at
941 ps only (run t25), and the bench's runs at four core periods then
showed which runs depended on the period (run p1). The findings are listed
in the following table, and ``runs/p1-t26-bench-periods.rst`` records the
change. TB-1 closed with the release run of release 1.3 (runs c22 and t27,
``runs/c22-t27-release-1.3-run.rst``), which ran the changed bench as
locked.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
     - Status
   * - TB-1
     - The STATION run's goal, writes that load the copy at the edge
       before, at and after a header's ``tx_sop`` rise, could be reached
       at 941 ps only. Headers rise on the 40-edge slot grid, and a write
       moves its load by a whole ``pclk`` period, so the offsets that the
       plan reached followed the grid's phase against ``pclk``: odd ones
       only at 833 ps, -5 and +5 only at 1.00 ns, none of -1, 0 and +1 all
       together at 0.80 ns. The top's bench, gate-level, coverage and
       mutant checks failed with it at 833 ps.
     - serious
     - Blocks of traffic start a whole number of slots apart, the bench
       predicts each header's rise, and chooses idle slots ahead of each
       block and the header that each write takes. Where 40 edges are
       nearly whole ``pclk`` periods, a core reset released at a chosen
       edge moves the grid. 16 writes, at most 32, and a time limit of
       250 us in place of 150.
     - ``test=apb,station`` at 0.80, 0.833, 0.941 and 1.00 ns, with 16 of
       16 planned writes at the predicted rise (run p2), and every run of
       the top's bench at the four periods in CI from commit 08a0f15 on;
       sign-off's bench, gate-level, coverage and mutant checks at 833 ps
       (runs c21, t26) and in the release run with the bench as locked
       (runs c22, t27, SIGNOFF PASS at both levels).
     - pass
   * - TB-2
     - Times written at 941 ps could land in another phase at another
       period. ``clear_of_edges`` stepped a reset edge off a ``pclk`` edge
       by 0.941 ns, the phases of the ``rst_n`` and ``presetn`` pulses of
       the STATION tests were not checked, and the workload's throughput
       floor of 106.0 Msamples/s failed at 1.00 ns, where the design gives
       99.90.
     - minor
     - ``clear_of_edges`` steps by one ``clk`` period. Each pulse of the
       STATION tests is checked at run time against the handshake phase
       that it names, the start-up's reset edge against ``clk``'s low
       phase, and the counter read of ``test=core_reset`` against the
       ``rst_n`` fall. APB-side times are fractions of the ``pclk``
       period. The throughput floor is taken per cycle, 106.0 Msamples/s
       at 941 ps and 119.74 at 833 ps.
     - Every run of the top's bench at the four periods, 48 of 48 (run
       p2), and each new check seen failing on a bench changed for it.
     - pass
   * - TB-3
     - A mutant that holds the write enable of entry 1's round bit in the
       merge's header queue at 0 survives at the top (runs t20, t21 and
       t26), although two headers stand in the queue at every push after
       the first.
     - minor
     - The round bit of each entry always equals the entry's index,
       because the reader pushes rounds 0 and 1 alternately and the
       queue's tail toggles at every push, both from the core reset. Left
       unwritten, the bit changes nothing at the ports whenever it powers
       up at 1, which no port sequence can set. The RTL is not changed to
       remove the mutant, and the bit stands as a redundancy of the RTL.
     - Copies of the RTL with entry 1 written wrongly in five other ways
       failed 11 of the 12 runs; the one with the bit held at 1 passed
       every run.
     - listed miss

10 Release 1.4 review
=====================

The change of release 1.4, spare cells in the base layers of both levels,
and the metal-only change of release 1.5 that they serve (*Kasai-XENG
specification*, Section 16) were reviewed on their plan, before any layout,
by reading the spares' use in ordinary operation, in shift mode, at resets
and in the frozen checks, against the 833 ps, hold, clock and scan budgets
and the released scan and routed-ECO scripts. The review found SP-1 to SP-4,
all serious, and each was fixed in the plan of the change. SP-1, SP-2 and
SP-4 are covered by release 1.4's sign-off of both levels (runs c24 and
t29) and the project's own checks on those layouts (run f29), repeated by
the release run of commit bcd4efe (runs c25, t30 and f30),
``runs/c23-t29-release-1.4.rst``; SP-3 concerns release 1.5's route and
stays open until a run of release 1.5 covers it.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
     - Status
   * - SP-1
     - A spare flop clocked from the nearest leaf in the merge, the dump
       register, the multiply-accumulate pipeline, the wire stages or the
       corner-turn write registers sits behind a clock gate and clocks
       only when the gate opens; shift mode hides it, since every gate's
       SE is on ``scan_en``. Near the PHY the nearest leaf can clock the
       PHY-facing or ``tu_sync`` capture registers, and the extra load
       moves the lead or the sync window.
     - serious
     - Release 1.1's rule for new flops: each spare flop's clock goes on
       the nearest leaf that a tree buffer drives straight to flops, with
       only buffers up to the clock port and no PHY-facing or ``tu_sync``
       capture register on it. The stage traces each spare's clock to its
       port again and fails on anything else; the trace is in the spare
       list (``doc/spares``).
     - All 21 spare flops traced through buffers alone (14 at the top, 7 in
       the partition); the check fails with the first spare scan flop of
       ``clk`` put on a gated leaf (``make corr-spare-bad``, ``make
       top-spare-bad``). Clock arrival at the 132 PHY-facing registers
       moved by at most +0.40 ps at SS, +0.30 ps at TT and +0.24 ps at FF,
       at the ``tu_sync`` capture register and the PHY's clock pin by 0.00
       ps (``make top-clock-compare``).
     - pass
   * - SP-2
     - A spare on a free-running leaf stitched ahead of a gated merge
       entry, about 36 ps later, has QN straight to SI and fails shift hold
       at FF; the top's scan-input hold pass lives in the routed ECO stage,
       and the partition has no routed pass. The scan check also fails any
       chain whose length differs from the stitch record.
     - serious
     - The top's spare stage runs ahead of the routed ECO stage, and the
       partition's ends with the same scan-input hold pass on its
       extracted database; spares are not ``dont_touch``; no spare is
       stitched behind a synchronizer's stage; the stage writes the new
       chain lengths where the scan check reads them. A scan link that the
       stage makes is held to 20 ps at FF, the hold in hand of repair,
       where the pass holds other scan inputs to 6 ps: at 6 ps the
       partition's worst hold fell from +18.0 ps to +9.4 ps on such a link
       in the first sign-off run (c23).
     - The pass found 8 new links in the partition under 20 ps (worst
       -1.1 ps, ``spare_dump_0_flop0``) and 9 at the top (worst -2.5 ps,
       ``u_merge.entry[981]`` behind ``spare_sync_0_flop0``) and added 11
       and 13 buffers; the top's scan-input hold buffers are 4,608 as in
       release 1.3, with 13 more. Hold at FF in sign-off: partition +18.1
       ps (run c24), top +16.3 ps (run t29), flat +16.3 ps (run f29),
       against +18.0, +16.8 and +16.8 ps in release 1.3; the top's and the
       flat figure are on release 1.3's scan link into
       ``u_set0.read_valid``, whose leaf took the set-0 spare flop and
       whose clock arrives 0.40 ps later at FF. The scan check shifts
       through all 20 chains with the spares (run f29).
     - pass
   * - SP-3
     - Release 1.5's new wire starts in the merge beside the clock trunk's
       end buffer; incremental detailed routing moves neighbouring wires
       and clock trunks even when they are marked fixed, which can move
       the PHY lead, insertion and the ``tu_sync`` window, and with the
       base layers frozen nothing is left to repair them. Holding M8 and M9
       alone guards nothing.
     - serious
     - Every untouched net, the clock nets first, is held as special
       wiring; only the changed nets are routed, and their wiring is
       spliced into release 1.4's layout (*Kasai-XENG specification*,
       Section 16.7). In release 1.3's layout the flag's register stands at
       the west end beside the status block, not beside the PHY.
     - Release 1.5: the clock arrival at every register compared with
       release 1.4's (``make top-clock-compare`` gives the method) and the
       frozen base-layer check.
     - open (release 1.5)
   * - SP-4
     - The cluster beside ``tu_sync`` and the reset synchronizers held only
       a scan flop, which has no asynchronous reset, so no metal-only
       change to a reset path could be built there.
     - serious
     - That cluster also holds a ``DFFASRHQNx1``, the synchronizers' flop,
       with D tied low, SETN and RESETN tied high, on an ungated leaf and
       off the chains like them.
     - ``spare_sync_0_rflop0`` in the spare list with its trace; the scan
       check lists it among the 10 flops off the chains with the 9 reset
       synchronizer flops (run f29).
     - pass
