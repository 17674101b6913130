.. ---------------------------------------------------------------------------
.. c7-c9-release.rst: kit macro view, scan_en timing and release 1.0
.. ---------------------------------------------------------------------------

==================================================================
c7 to c9, t9 to t11, f8 to f10: kit macro view and release 1.0
==================================================================

A review of the hand-off, made by reading the repository after runs c6, t8
and f7, found that the accumulator macro was timed by the project's own
estimate of its view, that no mode timed ``scan_en``, that the PHY's analog
supply had never been judged at its specified current, and that the hand-off
constraints needed the sign-off installation to be read. Each was fixed at
its cause, and the design was then signed off again from a clean checkout as
release 1.0.

Changes since runs c6, t8 and f7
================================

* The accumulator macro ``fakeregfile_128x64`` is timed by the kit's own
  Liberty view everywhere: synthesis, layout, the partition's abstract,
  sign-off, flat timing and power. Its clock to output is 218 ps, where the
  estimate had 200 ps, and it keeps the 10% derate of a typical-only view.
  The estimate is gone from ``views/``. The kit's view gives 5.86 to 5.87 mW
  a macro on the workload, above the specified 5 mW, and sign-off takes no
  negative difference, so the partition's drop is judged at that power.
* ``scan_en`` is left free in shift mode at both levels, with the chain
  inputs' tester budget (6,000 ps at the partition, 4,500 ps at the top), so
  that its tree to every scan flop and clock gate is timed at 10 ns.
* The PHY's analog supply is judged at 60 mA by a check of the project's own
  (``make check-vdda``, in OpenROAD). On the top of commit 3e1c88a, with the
  four ``VDDA`` bumps a quarter of the PHY's height from its ends, it read
  3.44%, over the 2% limit. The bumps now stand one bump row (28.8 um) apart,
  centred on the PHY.
* The outline goals joined the limits, the own checks' bad inputs became
  sign-off faults, the committed generated files are compared with fresh
  copies, the hand-off constraints are written per level, mode and corner as
  plain SDC, and flat timing reads sign-off's parasitics with the top's
  constraints resolved at the top level.

Runs c7, t9 and f8
==================

``make signoff THREADS=4`` ran in the working build on commit 4edd028, the
first layouts with the kit's view and ``scan_en`` timed. Both sign-off runs
failed, each on one cause, and the project's checks passed.

::

    ERROR power        0 of 1 items passed, 706 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of
            the layout, with a power above zero
    SIGNOFF FAIL xeng_corr (not signed off): 26 passed; failed: power, ir, record
    FAIL  crossings    11 of 12 items passed, 168 s
            fail unlisted/shift: 433 crossings with no [[crossing]] entry:
            presetn (asynchronous) to u_apb_reset_sync.stage[1] (pclk),
            rst_n (asynchronous) to u_core_flag_sync.stage[1] (pclk), ...
    SIGNOFF FAIL xeng_top (not signed off): 27 passed; failed: crossings,
            levels, record

The partition's configuration took 0.56 mW off each accumulator macro, to
bring it to the specified 5 mW, and sign-off refuses a negative figure. The
figure was also wrong: it was read from a power report whose instance powers
leave out the configuration's older +0.3 mW, and the kit's view alone gives
5.86 mW. The difference was removed, so the drop is judged at the view's own
power, 0.86 mW over the specified figure. With
``scan_en`` free in shift mode the crossings check searches the functional
inputs there too, and ``rst_n`` and ``presetn``, which ``scan_mode`` routes
round their synchronizers, reached 433 registers with no entry. The tester
holds both high while shifting, and an entry of scheme ``other`` for shift
mode now says so. The record check failed on the expected moves (14,320
timed endpoints in the partition against 11,720, because every scan enable
pin is now an endpoint).

Runs c8, t10 and f9
===================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran in the same build on
commit c56ee23, on the layouts of run c7 and t9, and wrote the figures to
``runs/signoff.csv``. The top passed every check but ``levels``, and the
partition every check but one fault:

::

    FAIL  faults       3 of 4 items passed, 444 s
            fail equivalence_gate_changed: the command exited with 2 and did
            not print 'equivalence: FAIL, not equal'
    SIGNOFF FAIL xeng_corr (not signed off): 29 passed; failed: faults
    FAIL  levels       0 of 1 items passed, 0 s
            fail xeng_corr: build/signoff/xeng_corr/report.json says FAIL
    PASS  faults       5 of 5 items passed, 34 s
    SIGNOFF FAIL xeng_top (not signed off): 30 passed; failed: levels

The planted gate, the first AND2 by name, fed a 512-bit dump shift register
in the netlist synthesized with the kit's view, and the proof ended without
an answer. The fault now changes the first AND2 that feeds a register
driving an accumulator macro's pin, a compare point one cycle later, and
``signoff run --only faults`` then caught all four faults (37 s). The
project's checks, the hand-off and the hand-off timing check passed.

Release run c9, t11 and f10
===========================

``make signoff THREADS=4 SIGNOFF_ARGS=--release`` ran on a fresh clone of
commit 19923db, placed beside the project's other folders and with
``build/`` linked to an empty folder. It synthesized and laid out both
levels, whose netlists and DEF files came out bit-identical to those of runs
c8 and t10, ran the partition's and then the top's whole sign-off run at the
release bars, the project's own checks, the hand-off and the timing from the
hand-off folder. It took 79 minutes and ended with exit status 0.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      14 of 14 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed, 38 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS xeng_corr: 31 passed; not applicable: frozen, antenna, levels
    PASS  crossings    13 of 13 items passed, 353 s
    PASS  drc          3 of 3 items passed, 1706 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 529 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... die_area_um2=1.0275e+05 ... power_mw=297.29 period_ns=0.941
             setup_slack_ns=0.081813 hold_slack_ns=0.003381 ...
    SIGNOFF PASS xeng_top: 32 passed; not applicable: frozen, antenna

The faults caught were, at the partition, a scan chain cut, two chains
crossed, a moved pin with a mirrored macro and a cut chain for the floorplan
check, and a changed gate for the proof; at the top, ``apb_pready`` and
``tx_valid`` without their resets, an all-SLVT partition, a port on the east
edge, one ``VDDA`` bump of four, and, at the release alone, the PHY clocked
from the clock port for flat timing. Every own check passed (run f10) with
the figures of run f9, and the hand-off timing check held all 24 figures
within 0.5 ps.

Figures before and after
========================

The following table compares the sign-off figures of the partition and the
top, in ps, between runs c5 and t7 (commit 222f908, equal to c6 and t8) and
runs c8 and t10, whose layouts the release run rebuilt.

================================ ============ ============ ============ ============
Figure                           c5           c8           t7           t10
================================ ============ ============ ============ ============
Setup, func, SS                  +36.5        +31.2        +95.5        +81.8
Setup, func, TT                  +210.0       +194.0       +234.7       +242.6
Setup, func, FF                  +246.9       +236.4       +269.7       +278.4
Hold, func, SS                   +25.9        +25.7        +11.1        +20.2
Hold, func, TT                   +15.4        +15.5        +9.9         +14.0
Hold, func, FF                   +8.3         +9.8         +4.5         +3.4
Setup, shift, SS                 +3,761.7     +3,145.4     +4,307.3     +2,702.2
Setup, shift, FF                 +3,870.5     +3,563.1     +4,908.5     +4,089.0
Hold, shift, FF                  +8.3         +9.8         +4.5         +3.4
Cells at synthesis               9,684        9,717        8,841        8,834
Die area, um2 (goal)             7,754.75     7,754.75     102,745.8    102,745.8
Power on the workload, mW        48.18        55.04        269.8        297.3
IR drop, VDD / VSS               0.65 / 0.46% 0.76 / 0.54% 1.14 / 1.19% 1.30 / 1.36%
================================ ============ ============ ============ ============

Both die areas meet their goals (at most 7,755 and 102,746 um2). The
partition's worst setup path at SS moved from ``u_mac.operand_b_q[1]`` to
``u_mac.product[7]`` (+36.5 ps) to ``u_mac.operand_b_q[25]`` to
``u_mac.product[205]`` (+31.2 ps): synthesis and placement ran again with the
kit's view, and the multiplier array, not a macro, still sets it. Its worst
hold at FF moved from ``u_control.read_address[2]`` into a macro (+8.3 ps) to
``u_mac.product[181]`` to ``u_mac.product[196]`` (+9.8 ps). The worst path
from an accumulator macro's read port, timed in OpenSTA at SS, runs to the
slice's read data register with +622.3 ps on the estimate (220.0 ps clock to
output with the derate) and +608.9 ps on the kit's view (239.8 ps). The
shift-mode setup figures now come from ``scan_en``. The top's worst hold at
FF is again a scan path inside the merge FIFO (``u_merge.tx_data[61]`` to
``u_merge.entry[61]``, +3.4 ps, where run t7 had +4.5 ps on a neighbour).

The flat figures are given in the following table, in ps. Run f6 read the
flow's parasitics and the top's constraints flat; run f9 reads sign-off's
parasitics and the top's constraints resolved at the top level.

===== ====== ==================== ================ ============= =============
Mode  Corner Setup f6 / f9        Hold f6 / f9     Insertion f9  Skew f9
===== ====== ==================== ================ ============= =============
func  SS     +29.6 / +31.2        +13.7 / +20.2    551.7         76.0
func  TT     +233.6 / +242.5      +10.8 / +14.0    399.9         48.2
func  FF     +268.7 / +278.5      +4.0 / +3.4      315.5         31.9
shift SS     +4,256.1 / +2,708.1  +13.7 / +20.2    n/a           n/a
shift FF     +4,900.2 / +4,089.6  +4.0 / +3.4      n/a           n/a
===== ====== ==================== ================ ============= =============

The flat worst setup at SS runs from ``u_corr0/u_mac.operand_b_q[25]`` to
``u_corr0/u_mac.product[205]`` (f6: ``u_corr2/u_mac.operand_b_q[9]`` to
``u_corr2/u_mac.product[241]``), and the flat worst hold at FF from
``u_merge.tx_data[61]`` to ``u_merge.entry[61]`` (f6: ``u_merge.tx_data[59]``
to ``u_merge.entry[1118]``). The PHY's clock-pin lead is 289.6 to 319.5 ps at
SS, 219.4 to 236.8 ps at TT and 181.0 to 193.4 ps at FF. ``tu_sync`` from the
chip's launch gives +59.5 and +255.9 ps at SS and +312.9 and +50.0 ps at FF.

``scan_en`` in shift mode, flat across both levels, is given in the
following table.

====== ============ ========================================= ========== ==========================================
Corner Setup (ps)   Worst setup endpoint                      Hold (ps)  Worst hold endpoint
====== ============ ========================================= ========== ==========================================
SS     +2,708.1     ``u_corr0/u_mac.u_mac_gate.u_icg/SE``     +75.7      ``u_status.u_request_sync.stage[1]/SE``
FF     +4,089.6     ``u_corr0/u_dump.u_dump_gate.u_icg/SE``   +21.8      ``u_status.u_request_sync.stage[1]/SE``
====== ============ ========================================= ========== ==========================================

At SS ``scan_en`` takes about 2.6 ns through the top's repair buffers to the
far partition's clock gates, after its 4.5 ns budget, and still leaves 2.7 ns
of the 10 ns shift cycle.

The project's own checks gave: ``VDDA`` 9.04 mV, 1.29% at 60 mA from the
four centred bumps (sign-off, at the PHY view's 47 uW, 0.0014%); SLVT at
5.44% of the partition's cells, 8.38% of the top's own and 6.44% flat; every
chain traced and shifted with no wrong bit; no unknown control output after
reset. The hand-off timing check gave all 24 figures within 0.5 ps of
sign-off's and the flat check's, the worst gap 0.42 ps (the top's shift
setup at SS).

What stays unchecked
====================

Both macro types and the PHY have typical or single-corner views, so the
slacks through them and the macro power are estimates; the accumulator
macros are judged at their view's 5.86 mW, above the specified 5 mW. The
``VDDA`` drop rests on the solver's model of the PHY as one load at its
centre. Hold at FF is +3.4 ps in the top and flat, on merge-FIFO scan paths.
