.. ---------------------------------------------------------------------------
.. interface.rst: ports, registers, formats and reset behaviour
.. ---------------------------------------------------------------------------

==========================
Kasai-XENG interface
==========================

1 Overview
==========

``xeng_top`` receives digitizer packets from the PHY ``serdes_x4``, writes them
time-major into a corner-turn memory, reads them channel-major into four
correlation partitions ``xeng_corr`` and sends their accumulated visibilities
back to the PHY as transmit frames. All data handling runs on the core clock
``clk``. Control and status are on an APB port clocked by ``pclk``, which is
asynchronous to ``clk``.

This document states what is seen at the ports and in the registers. It is the
reference for the testbench and for the reference model in ``model/``.

2 Sample format
===============

A sample is one spectral value of all 32 inputs, 256 bits. Input ``i``
occupies bits ``[8i+7:8i]``. The real part is the upper nibble and the
imaginary part the lower nibble, both two's complement (-8 to +7).

The visibility of inputs ``a`` and ``b`` is the sum over the 64 spectra of one
block of ``x_a * conj(x_b)``:

* ``re = ar*br + ai*bi``
* ``im = ai*br - ar*bi``

A real part lies within -112 to +128 and an imaginary part within -120 to
+120, so a 16-bit signed sum of 64 products (at most 8,192) never overflows. No rounding or
saturation is applied.

3 Top-level ports
=================

The top's ports are listed in the following table. Every port sits on the
west edge of the die.

========================= === ===== ========= ==========================================
Port                      Dir Width Clock     Description
========================= === ===== ========= ==========================================
``clk``                   in  1               core clock, 833 ps
``rst_n``                 in  1     async     core reset, active low
``pclk``                  in  1               APB clock, 10 ns
``presetn``               in  1     async     APB reset, active low
``apb_psel``              in  1     ``pclk``  APB select
``apb_penable``           in  1     ``pclk``  APB enable
``apb_pwrite``            in  1     ``pclk``  APB write
``apb_paddr``             in  12    ``pclk``  byte address
``apb_pwdata``            in  32    ``pclk``  write data
``apb_prdata``            out 32    ``pclk``  read data
``apb_pready``            out 1     ``pclk``  transfer done
``apb_pslverr``           out 1     ``pclk``  transfer error
``tu_sync``               in  1     ``clk``   sync pulse from the timing unit
``scan_en``               in  1     static    scan shift enable
``scan_mode``             in  1     static    scan test mode
``scan_in``               in  20    see below scan chain inputs
``scan_out``              out 20    see below scan chain outputs
========================= === ===== ========= ==========================================

Scan chains 0 to 15 pass through the partitions (chains ``4p`` to ``4p+3`` of
partition ``p``). Chains 16 to 18 hold the top's ``clk`` flops and chain 19
its ``pclk`` flops. In functional mode ``scan_en`` and ``scan_mode`` are 0 and
``scan_out`` carries no information.

4 PHY interface
===============

4.1 Pins
--------

The PHY ``serdes_x4`` (instance ``u_phy``) is a black box inside the top. Its
parallel side runs on ``clk``. All its signal pins are on its south edge.

============== === ===== =============================================
PHY pin        Dir Width Description
============== === ===== =============================================
``clk``        in  1     core clock
``rx_data``    out 64    receive word
``rx_valid``   out 1     receive word valid
``rx_sop``     out 1     receive word is a packet header
``tx_data``    in  64    transmit word
``tx_valid``   in  1     transmit word valid
``tx_sop``     in  1     transmit word is a frame header
============== === ===== =============================================

Receive data changes no earlier than 300 ps and is valid by 560 ps after a
rising edge at the PHY's clock pin. Transmit data needs 200 ps of setup and
60 ps of hold there. The PHY never stalls the transmit side, and the receive
side has no flow control. ``rx_sop`` is only meaningful with ``rx_valid``.

4.2 Receive packets
-------------------

A packet holds 64 spectra of 8 channels for one input group of 16 inputs. It
is one header word, marked by ``rx_sop``, followed by 1,024 payload words. Only
words with ``rx_valid`` high count. The PHY delivers at most two words in every
five cycles. The core takes a word in every cycle, so a faster burst is written
normally and only decides whether a set is free in time.

The header word is laid out as follows.

======== ========== =============================================
Bits     Field      Description
======== ========== =============================================
63:56    sync       0xA7 for a valid header
55:17    reserved   ignored
16       group      input group: 0 (inputs 0 to 15) or 1 (16 to 31)
15:0     seq        block sequence number
======== ========== =============================================

Payload word ``n`` (0 to 1,023) holds spectrum ``t = n / 16``, channel
``c = (n / 2) mod 8`` and word ``w = n mod 2``. Bits ``[8k+7:8k]`` of the word
hold input ``16g + 8w + k`` of that spectrum and channel, where ``g`` is the
header's group. The two words ``w = 0, 1`` of one ``(t, c)`` form a row of 16
inputs.

A block is the pair of packets, group 0 then group 1, with the same sequence
number.

4.3 Packet acceptance
---------------------

A new ``rx_sop`` always ends the packet before it. A packet is judged as
follows, and each outcome updates the counters of section 6.

* Header with a sync field other than 0xA7: the packet is ignored (MALFORMED),
  whatever ``CTRL.rx_enable`` is.
* Valid header while ``CTRL.rx_enable`` is 0: the packet is ignored and not
  counted.
* Group-0 packet: at its first row (after its second payload word) it takes a
  set. A set that holds part of a block (section 5.2) is discarded
  (DISCARDS) and reused. Otherwise a free set is taken, set 0 when both are
  free. With no set free, the
  packet is dropped whole and its group-1 partner with it (OVERRUNS). The
  sequence number is checked against the expected one (SEQ_GAPS). The
  dropped partner of an overrun counts under ORPHANS.
* Group-1 packet: it is written only into the set whose group-0 packet is
  complete, has the same sequence number and is waiting for its partner.
  Otherwise it is dropped (ORPHANS).
* A packet with fewer than 1,024 payload words when the next ``rx_sop`` or a
  ``tu_sync`` arrives is short. A short packet counts as MALFORMED (not for
  ``tu_sync``), and the set it was writing is discarded (DISCARDS), so a short
  group-0 packet takes its partner with it.
* Payload words after the 1,024th and before the next ``rx_sop`` are ignored,
  and the packet counts once as MALFORMED, at its 1,025th payload word. Its
  1,024 words stand.
* Payload words that belong to no accepted packet are ignored. A packet that
  is dropped (ORPHANS, OVERRUNS) or ignored is not judged short or long.

The sequence check starts afresh after a core reset and after ``tu_sync``. The
first group-0 packet that takes a set then sets the expected number to its own
plus one. Each later group-0 packet that takes a set and carries another number
than expected counts once in SEQ_GAPS, and the expected number becomes its own
plus one. A dropped packet does not move the expected number. Sequence
numbers are 16 bits, and 0xFFFF is followed by 0.

A set is full once its group-1 packet is complete (BLOCKS). The set keeps the
header's sequence number, and both transmit frames of the block carry it
unchanged.

4.4 Transmit frames
-------------------

A transmit frame carries one round (section 5.3) of all four partitions. It is
one header word, marked by ``tx_sop``, followed by 1,152 data words. Words are
sent only with ``tx_valid`` high and may have idle cycles between them. A frame
is never interleaved with another.

The header word is laid out as follows.

======== ========== ==============================================
Bits     Field      Description
======== ========== ==============================================
63:56    sync       0xB4
55:25    reserved   0
24       valid      1 if bits 23:17 hold the station number (section 6.3)
23:17    station    the core's copy of ``STATION`` (section 6.3)
16       round      0 for channels 0 to 3, 1 for channels 4 to 7
15:0     seq        sequence number of the block
======== ========== ==============================================

``tx_sop`` is high, with ``tx_valid``, only in the one cycle in which the
header word is sent. Bits 24:17 are the core's copy of the station number and
its valid flag as they stood in the cycle before that cycle (section 6.3).

The data words follow in this fixed order:

* for tile position ``k`` = 0 to 35, where ``k`` counts the pairs
  ``(i, j)``, ``0 <= i <= j <= 7``, in the order (0,0), (0,1) ... (0,7),
  (1,1) ... (7,7),
* for beat ``m`` = 0 to 15, with ``a = 4i + m/4`` and ``b = 4j + m mod 4``,
* first the word ``{V1, V0}`` and then the word ``{V3, V2}``, where ``Vp`` is
  the visibility ``V(a, b)`` of partition ``p`` as ``{im[15:0], re[15:0]}``.

Partition ``p`` correlates channel ``4r + p`` in round ``r``. The diagonal
tiles (``i = j``) carry each cross product twice, once as ``V(a, b)`` and once
as its conjugate ``V(b, a)``, which is 48 duplicates in each partition's 576
visibilities.

A frame is sent for a round only once all 64 of its samples are accumulated.
Its header is sent 125 cycles after the first cycle of the slot that reads the
round's last sample, and its last data word 1,432 cycles after the header. A
core reset ends a frame in progress: ``tx_valid`` falls and the rest of the
frame is never sent. A receiver discards a frame with fewer than 1,152 data
words.

5 Operation
===========

5.1 Slot counter
----------------

All scheduling in the core runs on a 40-cycle slot counter in the top and one
in each partition. Each counts 0 to 39 without stopping while the core is out
of reset, whether or not data arrives.

5.2 Corner turn
---------------

The corner turn has two sets of four banks of 256 rows by 128 bits. A set holds
one block: row ``(t, c, g)`` is written to bank ``(c + t + 2g) mod 4`` at
address ``{g, t[5:0], c[2]}``. A set is free, filling (it holds part of a
block), full, or being read. At most one set is filling at a time. Full sets
are read in the order in which they filled.

5.3 Reading
-----------

A full set is read in two rounds of 64 samples. In round ``r`` partition ``p``
receives channel ``4r + p``, samples ``t`` = 0 to 63 in order. Each sample is
sent as four 64-bit beats on the partition's sample bus, beat ``j`` carrying
inputs ``8j`` to ``8j + 7``. Reading starts at the first slot of the top's
counter that begins after the set is full and after the previous set's last
read. It takes one slot per sample, and the four beats of each partition are
read in the first four cycles of the slot, so all four partitions receive the
same sample index in the same cycles. The set is free again in the cycle after
its last read, at most 5,126 cycles after the last word of its block is
received. At the rate of section 4.2 the next block that needs the set claims
it with its first row no sooner than 5,131 cycles after that word, so no block
is dropped at the full input rate.

5.4 Partition sample bus
------------------------

The partition's ports are listed in the following table. Every port is
registered next to its pin.

================ === ===== ==============================================
Port             Dir Width Description
================ === ===== ==============================================
``clk``          in  1     core clock
``rst_n``        in  1     reset, active low, synchronous to ``clk``
``smp_valid``    in  1     sample beat valid
``smp_sof``      in  1     beat 0 of the first sample of a round
``smp_data``     in  64    sample beat
``dmp_valid``    out 1     dump beat valid
``dmp_sof``      out 1     first beat of a round's dump
``dmp_data``     out 32    dump beat ``{im[15:0], re[15:0]}``
``scan_en``      in  1     scan shift enable
``scan_mode``    in  1     scan test mode
``scan_in``      in  4     scan chain inputs
``scan_out``     out 4     scan chain outputs
================ === ===== ==============================================

A sample arrives as four beats on consecutive cycles, beat 0 first, and the
first beats of two samples are at least 40 cycles apart. ``smp_sof`` is high
with beat 0 of sample 0 of a round. A round is exactly 64 samples. The
partition starts a sample at the first slot of its own counter after its four
beats are in, so it may begin at any phase of that counter.

A bank read enable raised in cycle 0 delivers its beat into the partition's
input register at the fourth rising edge after it, for every beat of every
sample.

5.5 Accumulation and dump
-------------------------

Each partition holds two accumulator sets of 36 tile words, and a round
accumulates into one of them while the other is dumped. The first sample of a
round starts with sums of zero. Once a round's 64th sample is accumulated its
set is finished, and it is dumped in slot order, one tile word per slot, as 16
beats on consecutive cycles, ``dmp_sof`` with the first beat of word 0. The
beats of word ``k`` are ``m`` = 0 to 15 in the order of section 4.4. A
finished set is dumped whether or not more samples arrive, and each word is
zeroed as it is dumped. A set that holds only the zeros of a reset or a
previous dump is never dumped.

After a reset the partition clears both sets, which takes 72 cycles. The top
sends no sample before its first set is full, which takes far longer.

5.6 Dump merge
--------------

The four partitions run in lockstep, since they share reset and sample timing,
so their dumps start in the same cycle. The top merges the four dump streams
into one transmit frame per round in the order of section 4.4 and sends the
header word with the block's sequence number and the round before the first
data word.

5.7 Sync pulse
--------------

``tu_sync`` is a one-cycle pulse synchronous to ``clk``. It discards a set that
is filling (DISCARDS), ends the packet in progress (its remaining words are
ignored, and it is not judged short), and restarts the sequence check.
Full sets, reads and frames in progress are not affected. The next packet with
a valid header is judged normally. A receive word in the same cycle as
``tu_sync`` is taken after it.

6 Registers
===========

6.1 Access
----------

The APB port follows the APB protocol with wait states and error response.
Registers are 32 bits at word addresses, and ``apb_paddr[1:0]`` is ignored. The
following table gives the map. Registers in the ``pclk`` domain answer with no
wait state. Reads of ``clk``-domain registers take 4 wait states while a
snapshot crosses from the core.

======= ============ ==== ========== ====== ==================================================
Offset  Name         Type Reset      Domain Description
======= ============ ==== ========== ====== ==================================================
0x000   ID           RO   0x58454E47 pclk   block identifier
0x004   CTRL         RW   0x00000001 pclk   bit 0 ``rx_enable``; other bits read 0
0x008   STATE        RO   follows    pclk   bit 0 ``core_in_reset``
                          ``rst_n``
0x010   STATUS       RO   0x00000000 clk    bit 0 set 0 not free, bit 1 set 1 not free,
                                            bit 2 transmit frame in progress, from the
                                            header word until the last data word
0x020   BLOCKS       RO   0          clk    full sets
0x024   FRAMES       RO   0          clk    transmit frame headers sent
0x028   OVERRUNS     RO   0          clk    group-0 packets dropped with no free set
0x02C   ORPHANS      RO   0          clk    group-1 packets dropped
0x030   MALFORMED    RO   0          clk    bad headers, short and long packets
0x034   DISCARDS     RO   0          clk    sets discarded while filling
0x038   SEQ_GAPS     RO   0          clk    sequence numbers out of order
0x040   STATION      RW   0x00000000 pclk   bits 6:0 station number; other bits read 0
======= ============ ==== ========== ====== ==================================================

Counters are 32 bits and wrap. A counter moves at the third ``clk`` edge
after the PHY launches the word, or the timing unit launches the ``tu_sync``
pulse, that decides its event, and FRAMES at the ``clk`` edge after the one at
which ``tx_sop`` rises. A read returns the values at one ``clk`` edge between
its setup phase and its end. ``apb_pslverr`` is 0 in every cycle except the
last cycle of a transfer that ends in error. The following outcomes hold for
every access:

* a read of an unmapped address returns 0 with ``apb_pslverr``;
* a write to any address but CTRL and STATION has no effect, takes no wait
  state and ends with ``apb_pslverr``;
* no access to STATION ends with ``apb_pslverr``; a read answers with no wait
  state, and a write while the core is out of reset takes wait states until
  the core has the number (section 6.3 gives the cases of both resets);
* while ``STATE.core_in_reset`` is 1, an access to a ``clk``-domain register
  ends at once with ``apb_pslverr`` and read data 0;
* ``rx_enable`` reaches the core through a two-flop synchronizer and is
  applied at the next header.

6.2 Core state in the ``pclk`` domain
-------------------------------------

The core reset flag is set by ``rst_n`` falling, without waiting for a clock,
and cleared through a two-flop ``pclk`` synchronizer after ``rst_n`` rises. It
passes through two more ``pclk`` flops before STATE and the APB logic use it,
so STATE reads 1 in a read that ends from the fourth ``pclk`` edge after
``rst_n`` falls up to the fifth edge after it rises, and 0 in one that ends
from the sixth edge on (an edge later where ``rst_n`` changes close to a
``pclk`` edge). ``presetn`` does not change the flag. An access that ends
within three ``pclk`` edges of ``rst_n`` falling may still complete normally
with data from before the reset, since the core took its snapshot before
``rst_n`` fell. A read of a counter that starts after
``STATE.core_in_reset`` reads 0 returns the counter's current value. Where
``rst_n`` fell within three ``pclk`` edges (four where it falls close to a
``pclk`` edge) before that STATE read ended, the counter read ends with
``apb_pslverr`` if the core reset flag is 1 at the first edge of its access
phase or is seen while it waits, as for any access, and otherwise returns the
counter's value counted since the reset.

Snapshots use a four-phase request and acknowledge between the domains, so a
core in reset never appears to answer. Out of reset, the core does not answer
a request that was already high during its reset until that request has
fallen, and it never reloads the snapshot for it. When the core reset flag is
seen with a request pending, the access ends with ``apb_pslverr``, and the
request is withdrawn.

6.3 Station number
------------------

``STATION`` (offset 0x040) holds the station number, bits 6:0, which software
writes once after ``presetn``. It is a ``pclk`` register like CTRL: ``presetn``
clears it, a core reset leaves it unchanged, and its other bits read 0 and
ignore writes. The core keeps a copy of the number with a valid flag, and every
transmit header carries both (section 4.4). A receiver trusts bits 23:17 of a
header only where bit 24 is 1.

The copy crosses from ``pclk`` to ``clk`` through a four-phase request and
acknowledge of its own, separate from the snapshots of section 6.2. Edges are
rising edges; ``S`` is the ``pclk`` edge at which a write to STATION starts
(the first edge that sees its setup phase, as for any transfer).

1. At ``S`` STATION takes ``apb_pwdata[6:0]``.
2. At the first ``pclk`` edge ``L`` after ``S`` that sees no request high, the
   synchronized acknowledge low and ``STATE.core_in_reset`` at 0, the APB side
   loads a holding register from STATION; at ``L + 1`` it raises the request.
   The holding register changes only at such an edge, so it is stable from a
   ``pclk`` cycle before the request rises until at least a ``pclk`` cycle
   after it falls.
3. The core synchronizes the request through two ``clk`` flops. At the first
   ``clk`` edge at which the synchronized request is high and its acknowledge
   low, it loads all seven bits of the copy, sets the valid flag and raises the
   acknowledge. The acknowledge follows the synchronized request, so it falls
   again after the request falls.
4. The APB side synchronizes the acknowledge through two ``pclk`` flops. At the
   first ``pclk`` edge that sees it high, the request falls, and the write
   ends (``apb_pready`` in the next cycle) if this handshake carried its value.

Unhindered, ``L = S + 1``, the request rises at ``S + 2``, the acknowledge is
seen at ``S + 5``, and the write ends with exactly 5 wait states. A write that
starts while an earlier handshake is loaded or in flight (a resend, section
7.1) gets a handshake of its own after that one, even with the same value, and
ends with at most 11 wait states. Every
header whose ``tx_sop`` rises after the write's last APB cycle carries the new
number; a header sent while the write is in flight carries the old number or
the new one in all seven bits, never a mix. A header carries the copy and flag
as they stood in the ``clk`` cycle before ``tx_sop`` rises: where the copy loads
at the very edge at which ``tx_sop`` rises, that header still carries the old
copy. The core sees the request fall within three ``clk`` edges, far less than
a ``pclk`` period (10.6 ``clk`` periods at 941 ps, 12.0 at 833 ps), so the holding register is stable
whenever the core may sample it.

Core reset. While ``rst_n`` is low and until the core reset is released, the
copy and its flag are held at 0, and every header sent afterwards carries flag
0 until the core has the number again. The APB side sees the reset as
``STATE.core_in_reset`` (section 6.2):

* at the first ``pclk`` edge ``R`` that sees ``STATE.core_in_reset`` at 1, a
  loaded holding register is dropped and a request in flight is withdrawn, and
  a STATION write in progress ends there with OKAY (not an error); no request
  rises while ``STATE.core_in_reset`` is 1;
* while ``STATE.core_in_reset`` is 1, a STATION write updates STATION at its
  start and ends at once, without a wait state;
* if STATION has been written since ``presetn``, the APB side sends it again
  after the reset, by steps 2 to 4: the holding register loads at the first
  ``pclk`` edge ``T`` that sees ``STATE.core_in_reset`` at 0 again and the
  synchronized acknowledge low, and the request rises at ``T + 1``. After a
  pulse between two ``pclk`` edges that cut a handshake, the acknowledge can
  still be seen at the first edge with the flag at 0, so ``T`` is one edge
  later, and a STATION write that starts at that edge is carried by the
  resend and ends with 5 wait states. This resend takes the handshake ahead
  of any STATION write that starts at ``T`` or later, which is sent after it.

Since STATION is updated when a write starts, and every core reset is
followed by the resend, the copy equals STATION with the flag at 1 once the
resend is done, whatever the order of a write and a core reset. The outcomes
of the races of a STATION write (edges ``S`` and ``L`` of steps 1 and 2) with a
core reset seen at ``R`` are given in the following table.

======================================= ========================================================
Event                                   Outcome
======================================= ========================================================
``R`` at or before ``L + 1``            the request never rises; the write ends OKAY at ``R``;
                                        a short ``rst_n`` pulse may already be over, and the
                                        core's copy is 0 with flag 0 until the resend
``R`` after ``L + 1``, before the       the core may have loaded the number before or during the
acknowledge is seen                     reset, or load it after a short pulse; the write ends
                                        OKAY at ``R``; the reset clears whatever was loaded
``R`` after the write ended             the copy is cleared and the resend loads it again
``rst_n`` pulse of a few ns at any      as above, since ``STATE.core_in_reset`` reads 1 for at
phase                                   least one ``pclk`` cycle after any pulse
write while ``core_in_reset`` is 1      STATION updated, OKAY at once; sent by the resend
======================================= ========================================================

In every row the resend leaves the copy equal to STATION with the flag at 1.

APB reset. ``presetn`` clears STATION and the mark that it was written, and
withdraws a request in flight, at the first ``pclk`` edge ``P`` at which the
APB logic is in reset. The holding register, the core's copy and its flag are
not reset, so traffic goes on with the last number the core received, while
STATION reads 0. If ``P`` comes after ``L + 1`` and before the write ends, the
request has been high for a ``pclk`` cycle, so the core holds the new number
with flag 1 (unless it is in reset itself); if ``P`` is at or before
``L + 1``, the request never rises and the copy is unchanged. The holding
register is not reset, so the core never loads a mix of two numbers. After an APB reset nothing is sent until software writes
STATION again, and a core reset before that write leaves flag 0 in every
header. A STATION access whose setup phase comes in the first cycle after
``presetn`` rises is held with wait states until the APB logic leaves reset
and then completes as above.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. While it is low:

* all core state returns to reset: both corner-turn sets are free, every
  partition's accumulators are cleared, the counters are 0 and the sequence
  check restarts;
* receive words are ignored, and a packet in progress is lost;
* ``tx_valid`` falls within three rising edges of ``clk`` after ``rst_n``
  falls, and a frame in progress is never resumed;
* APB accesses to ``clk``-domain registers end with ``apb_pslverr`` (section 6.2);
* ``pclk``-domain registers (CTRL, STATION) keep their values; the core's copy
  of STATION and its valid flag are 0 until the resend of section 6.3.

Let edge 1 be the first rising edge of ``clk`` at which ``rst_n`` is high. A
receive word that the PHY launches at edge 3 or later is received normally.
Every earlier word is ignored.

7.2 APB reset
-------------

``presetn`` is asserted asynchronously and released through a two-flop
synchronizer on ``pclk``. While the APB logic is in reset, ``apb_pready`` is
low, so the port takes no transfer. A transfer whose setup phase comes in the
first cycle after ``presetn`` rises is held with wait states until the APB
logic leaves reset and then completes normally. CTRL returns to its reset
value, so ``rx_enable`` is 1 again, and STATION reads 0. A snapshot or STATION
request in flight is withdrawn; the core's copy of STATION is kept (section 6.3).
Traffic through the core is not affected, other than through ``rx_enable``.

7.3 Scan
--------

With ``scan_mode`` high, the reset synchronizers are bypassed, so ``rst_n``
and ``presetn`` act directly. ``scan_en`` shifts every chain by one flop per
edge of its clock.
