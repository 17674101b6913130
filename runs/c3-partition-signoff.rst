.. ---------------------------------------------------------------------------
.. c3-partition-signoff.rst: whole sign-off runs of the partition
.. ---------------------------------------------------------------------------

==========================================
c3: whole sign-off runs of the partition
==========================================

The first whole sign-off run of ``xeng_corr`` (commit 6f041da) passed 25
checks and failed three. The run took 24 minutes on three cores.

* ``gatesim`` failed in every run from the all-ones start: "Assertion failed
  in ... u_ram.u_macro.a_read_write_collision". Before reset acts, the read
  and write enables of each accumulator macro power up at 1 with equal
  addresses, and the macro model's collision check fired at the first edge.
  The model now arms the check at the first edge with both ports idle, which
  every reset gives, so collisions are still judged for the whole of normal
  operation.
* ``structure`` failed on "1 unread inputs ... scan_mode". The partition has no
  reset synchronizer or test multiplexer, so the port is listed under
  ``[[allow]]`` with that reason.
* ``record`` failed because ``runs/signoff.csv`` had no row for the partition.

A run of ``gatesim`` and ``structure`` alone then passed (24 of 24 gate-level
runs on the synthesized and final netlists), and the second whole run, with
``--record`` (commit bd50f79), gave SIGNOFF PASS with 27 checks passed in 31
minutes. The following lines are from its report.

::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_throughput_msps=106.17 synth_cells=9684 power_mw=45.78
             setup_slack_ns=0.036516 hold_slack_ns=0.008261
    SIGNOFF PASS xeng_corr: 27 passed; not applicable: frozen, antenna,
             rebuilt, levels, goals, faults, record

Paths through the accumulator macros rest on their typical-only timing view,
so those slacks are estimates. The macros' power is what their Liberty states,
so the power and IR figures are estimates too.

The top's RTL changed after this run (the partitions' reset and the merge
FIFO, run t5), and the top's ``levels`` check asks for the partition's run on
the same RTL. The whole run was therefore repeated on commit 93ca6b3 (run c4).
It gave SIGNOFF PASS with the same figures.
