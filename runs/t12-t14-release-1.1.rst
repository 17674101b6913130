.. ---------------------------------------------------------------------------
.. t12-t14-release-1.1.rst: station number ECO and release 1.1
.. ---------------------------------------------------------------------------

=============================================================
t12 to t14, c10 to c11, f11 to f12: the ECO of release 1.1
=============================================================

Release 1.1 adds the STATION register and carries the core's copy of it and
a valid flag in transmit header bits 24:17 (*Kasai-XENG interface*, Sections
4.4 and 6.3). The top is made as a functional ECO on release 1.0's routed
top, and the partition is not touched (*Kasai-XENG specification* of
release 1.1, commit 682cc9f, Section 13).

Start layout
============

``make eco-base`` extracts the tree of release commit 19923db into
``build/release-1.0/tree`` and builds it there into a build folder of its
own (partition, abstracts, top synthesis and top layout, 5.6 minutes at four
threads). Its top database, DEF and final netlist, its synthesized netlist
and the partition's database and DEF are then checked against
``eco/release-1.0.sha256``, which holds the checksums of the release run's
build (runs c9 and t11):

::

    build/top-synth/xeng_top.v: OK
    build/top-flow/results/asap7/xeng_top/base/6_final.odb: OK
    build/top-flow/results/asap7/xeng_top/base/6_final.def: OK
    build/top-flow/results/asap7/xeng_top/base/6_final.v: OK
    build/corr-flow/results/asap7/xeng_corr/base/6_final.odb: OK
    build/corr-flow/results/asap7/xeng_corr/base/6_final.def: OK

The GDS files are not compared, because the stream carries its date. The
partition of release 1.1, built by its own unchanged flow in the working
build, matches the same two checksums (``make eco-partition-check``).

What the first layouts of the ECO showed
========================================

The ECO stage was brought up on the working build, each layout judged by
sign-off's frozen, equiv, slack, electrical and clocks checks with
``--only``. Each cause found was fixed in the scripts before the next run:

* A cell and a net of the same name (a scan-link buffer and its output)
  stopped the equivalence check's netlist reader: nets now take names of
  their own.
* The header selects first stood at the mean of their pins, far from their
  registers, and ``tx_data[18]`` missed setup by 176.5 ps
  (release 1.0: +155.0 ps on that endpoint), because the old cone's last
  inverter drove the long wire. The selects now stand at their registers.
* Inputs that took a port's or a loaded flop's net directly broke the port
  buffer rule (21 ports) and the slew limit (79 pins): every new input now
  takes the nearest buffered copy of its signal, ports that nothing read
  before get an input buffer, and the repair stage buffers the new nets with
  every old cell and net held.
* Repair and the router shifted four old buffers by one site each (the
  frozen check's ``cells_moved``): every old cell is now locked through
  repair and routing.
* The copy's flops had taken a leaf that also clocks receive registers,
  since the first search for PHY-facing registers looked only one cell past
  the PHY's pins, and, placed 42 to 83 um from their leaf, broke the clock
  slew limit at TT (87.5 ps, at most 60). The search now follows buffers and
  delay cells, a leaf takes at most eight new flops while another is left,
  and each new flop moves among its leaf's sinks.
* The copy's paths to the header bits then missed setup by 7.2 ps, on a
  chain of small buffers over 170 um that placement parasitics had read
  60 to 75 ps short. With eight flops to a leaf the copy and its flag share
  two leaves, and their paths meet setup; the setup margins of the repair
  (100 ps) and of the fix on the extracted wires (15 ps) stay.
* The select buffer took its own output as the nearest copy of its input, a
  loop that the structure and equivalence checks found in a record run,
  which was stopped: only old buffers now count as copies.

Run t12
=======

``signoff run signoff/xeng_top.toml --record`` ran on the working build at
commit 749ba21. Every check but one passed; the partition's sign-off report
of the working build had been replaced by a partial run, so the level check
found no judgement of the partition's GDS, and the top's power and drop were
taken without the partition's own figures (power 77.2 mW where it is about
297 mW):

::

    PASS  equiv        6 of 6 items passed, 150 s
    PASS  frozen       7 of 7 items passed, 223 s
            note: placement: frozen.except allows 25 changes
            note: clock_tree: frozen.except allows 32 changes
    PASS  rtl          6 of 6 items passed, 224 s
    PASS  drc          3 of 3 items passed, 1536 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail xeng_corr: no run of its own has judged this GDS
    SIGNOFF FAIL xeng_top (not signed off): 31 passed; failed: levels

Its record was discarded. The project's own checks ran on this layout with
run t12's parasitics of the top and release 1.0's of the partition, which
is the same layout (run f11), and all passed.

Runs c10 and t13
================

The partition's sign-off ran again first (run c10, ``--record``), so that
the level check had its judgement of the partition's GDS, and then the top's
(run t13, ``--record``), both on the working build at commit 749ba21 with
the layouts of run t12. Both passed, and the partition's figures equal run
c8's in every recorded value:

::

    SIGNOFF PASS xeng_corr: 30 passed; not applicable: frozen, antenna, levels, record
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 25 changes
            note: clock_tree: frozen.except allows 32 changes
    PASS  rtl          6 of 6 items passed
    PASS  crossings    15 of 15 items passed
    PASS  drc          3 of 3 items passed, 1742 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       5 of 5 items passed, 42 s
    figures: ... power_mw=297.32 period_ns=0.941 setup_slack_ns=0.077251
             hold_slack_ns=0.003286 ...
    SIGNOFF PASS xeng_top: 32 passed; not applicable: antenna, record

The equiv check proves the final netlist against the 1.1 netlist
(``files.synth``), and the rtl check against the 1.1 RTL. In shift mode the
reset bypass now reaches 454 registers (403 from ``rst_n``, 51 from
``presetn``), 433 in release 1.0; the 21 new flops with a synchronous reset
make the difference.

Release 1.1 against release 1.0
===============================

The figures of release 1.0 (sign-off run t11, flat run f10) and of release
1.1 (sign-off run t13, flat run f11) are compared in the following table,
in ps. Setup and hold are the worst slacks; the partition's are unchanged
(runs c9 and c10).

=============================== ================== ==================
Figure                          Release 1.0        Release 1.1
=============================== ================== ==================
top setup ``func`` SS, TT, FF   +81.8, +242.6,     +77.3, +242.4,
                                +278.4             +278.2
top hold ``func`` SS, TT, FF    +20.2, +14.0, +3.4 +20.6, +14.2, +3.3
top setup ``shift`` SS, TT, FF  +2,702.2,          +2,699.3,
                                +3,593.6, +4,089.0 +3,591.3, +4,087.0
top hold ``shift`` SS, TT, FF   +20.2, +14.0, +3.4 +20.6, +14.2, +3.3
flat setup ``func`` SS, TT, FF  +31.2, +242.5,     +31.2, +242.3,
                                +278.5             +278.3
flat hold ``func`` SS, TT, FF   +20.2, +14.0, +3.4 +20.6, +14.3, +3.3
flat ``shift`` SS setup, hold   +2,708.1, +20.2    +2,704.9, +20.6
flat ``shift`` FF setup, hold   +4,089.6, +3.4     +4,088.1, +3.3
``scan_en`` SS setup, hold      +2,708.1, +75.7    +2,704.9, +78.5
``scan_en`` FF setup, hold      +4,089.6, +21.8    +4,088.1, +22.9
insertion SS, TT, FF            551.7, 399.9,      551.8, 399.9,
                                315.5              316.7
skew SS, TT, FF                 76.0, 48.2, 31.9   76.1, 48.2, 32.9
PHY lead SS                     289.6 to 319.5     289.4 to 319.1
PHY lead TT                     219.4 to 236.8     219.2 to 236.5
PHY lead FF                     181.0 to 193.4     180.9 to 193.2
tu_sync SS setup, hold          +59.5, +255.9      +59.9, +255.5
tu_sync FF setup, hold          +312.9, +50.0      +313.1, +49.9
top cells placed                24,894             25,150
top synthesis cells, flops      8,834, 3,228       8,978, 3,260
top power, TT workload (mW)     297.29             297.32
top drop VDD, VSS               1.30%, 1.36%       1.30%, 1.36%
VDDA drop at 60 mA              1.29%              1.29%
chains 16 to 19 (flops)         1,059, 1,058,      1,062, 1,066,
                                1,058, 44          1,058, 65
frozen: cells added, removed    n/a                281, 25
frozen: resized, moved          n/a                0, 0
frozen: nets routed again       n/a                1,200
=============================== ================== ==================

The top's worst setup path is the same as in release 1.0,
``u_merge.tx_data[1]`` to the PHY, at +77.3 ps against +81.8 ps; the 4.5 ps
were not traced to a cause. The flat worst setup, +31.2 ps inside a
partition, is unchanged. The hold at FF is the same merge FIFO
scan path as in release 1.0. The FF
insertion's latest sink is now a flop of the copy (316.7 ps), and the PHY
lead is within 0.4 ps of release 1.0's at every corner, since no new flop
hangs on a leaf of the PHY-facing registers.


Release run c11, t14 and f12
============================

``make signoff THREADS=4 SIGNOFF_ARGS=--release`` ran on a fresh clone of
commit 682cc9f, placed beside the project's other folders and with
``build/`` linked to an empty folder. It built release 1.0 again from its
commit and checked it against the release's checksums, synthesized and laid
out the partition, synthesized the 1.1 top, ran the ECO and the final stage,
then the partition's and the top's whole sign-off runs at the release bars,
the project's own checks, the hand-off and the timing from the hand-off
folder. Its DEF files came out bit-identical to those of runs c10 and t13.
It took 79 minutes and ended with exit status 0.

::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS xeng_corr: 31 passed; not applicable: frozen, antenna, levels
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  rtl          6 of 6 items passed, 187 s
    PASS  frozen       7 of 7 items passed, 196 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 464 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS xeng_top: 33 passed; not applicable: antenna
    handoff timing: PASS, 24 figures within 0.5 ps for each level, 0.5 ps flat

Every own check passed with the figures of run f11 (run f12), and the
hand-off timing check held all 24 figures within 0.5 ps, the worst gap
0.49 ps (the top's ``shift`` setup at FF, 4,087.44 against 4,086.95 ps).

Patch
=====

The patch of the final ECO run, against the plan, is given in the following
table. Cells are counted in the final netlist against release 1.0's, filler
and tap cells left out.

============================================== ============ ==========
Item                                           Planned      ECO
============================================== ============ ==========
new flops (21 ``pclk``, 11 ``clk``)            about 25     32
cells copied from the 1.1 netlist                           135
header selects (8 NOR2, 8 AO21, 1 buffer)                   17
scan-chain entry buffers                                    17
input buffers of ports read first now                       6
buffers of the repair stage (slew, length)                  72
hold buffers                                                2
cells added in all                             150 to 400   281
cells of release 1.0 swept                                  25
cells of release 1.0 resized or moved                       0
============================================== ============ ==========

The session (patch to fillers) took 55 s and the final stage to GDS 34 s at
eight threads; the patch itself is written in under a second.
