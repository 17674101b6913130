.. ---------------------------------------------------------------------------
.. t5-top-signoff.rst: the top's sign-off runs and the fixes between them
.. ---------------------------------------------------------------------------

=========================================================
t5: the top's sign-off runs and the fixes between them
=========================================================

The first whole sign-off run of ``xeng_top`` was made on the layout of run t4
(commit 9227cb3). It passed 22 checks, DRC among them (3 of 3 items, 42
minutes), and failed eight. Each failure, its cause and its fix follow.

=========== ============================================= ===============================
Check       Report line                                   Fix
=========== ============================================= ===============================
gatesim     "Assertion failed in ... u_corr0.u_sample.    The partitions' reset comes
            a_consecutive_beats" on the first edges,      from a three-stage reset
            from the seed-3 start, 12 of 24 runs          synchronizer, asserted with
                                                          rst_n (it was a plain flop,
                                                          random at power-up)
rtl         "read_slang: these cells are in no Liberty    The merge FIFO is a packed
            file and no [[macro]]: $mem_v2"               array of registers
structure   "1 [[allow]] names that match no finding:     The APB data bus is listed by
            unread_input apb_pwdata[31:1]"                its name
crossings   "386 crossings with no [[crossing]] entry:    The core reset's fan-out and
            rst_n (asynchronous) to ..."                  its flag synchronizer are
                                                          listed with their reasons
sdc         "tu_sync: [0.1204, 0.5904] ns against the     The budget counts from the
            mean clock arrival at SS"                     mean arrival; the flat check
                                                          times the chip's 595 ps launch
ir          "drop/VDD: 2.049 % (at most 2)",              Bumps every 28.8 um along each
            "drop/VSS: 2.3841 %"                          strap, 154 a rail (was 48 um,
                                                          96)
levels      the partition's run predates RTL changes      The partition's whole run is
                                                          repeated on the same RTL
record      "runs/signoff.csv has no row for xeng_top"    A whole run with --record
=========== ============================================= ===============================

The top was then synthesized, placed and routed again (commit 93ca6b3), and
every check but DRC was run on it. All passed but ``levels``, which needs the
partition's whole run on the same RTL. The following lines are from that
run's report.

::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  crossings    10 of 10 items passed
    FAIL  levels       0 of 1 items passed
    figures: bench_throughput_msps=106.17 synth_cells=8841 power_mw=212.18
             setup_slack_ns=0.11544 hold_slack_ns=0.002279

The static drop at the workload's power (212 mW for the top, partitions
included) is 1.85% on ``VDD``, 1.96% on ``VSS`` and 0.004% on ``VDDA``, against
the top's 2%. The partition's own run gives 0.61% and 0.43% against its 1%.

A whole run with ``--record`` was then made on the same layout and RTL (run
t6, 44 minutes on 14 cores), after the partition's whole run on the final RTL
(run c4) had passed. Every check passed, DRC included (the deck ran on 216 of
the die's 1,080 windows, and 132,112 markers fell in the 14 rules that stock
blocks also break). The run still ended in SIGNOFF FAIL, because the two rows
of the pending list, for the top's DRC and its recorded figures, had nothing
left under them::

    PASS  levels       1 of 1 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row xeng_top:drc
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row xeng_top:record
    SIGNOFF FAIL xeng_top (not signed off): 28 passed; failed: drc, record

Both rows were removed, and the top's figures now stand in
``runs/signoff.csv``. No run was made after the removal.

The hold slack of 2.3 ps at FF is small, and it is positive in every mode and
corner.

The project's own checks on this layout all pass (run f3): setup +29.6 ps and
hold +7.7 ps flat, with ``tu_sync`` launched at the chip's 595 ps at SS, an
insertion of at most 545.8 ps and a skew of 72.7 ps at SS, a PHY clock-pin
lead of 280.9 to 308.3 ps at SS, 209.4 to 230.6 ps at TT and 168.9 to
186.6 ps at FF, scan shift through all 20 chains, no unknown control output
after reset, and SLVT at 6.4% of the top's cells.
