.. ---------------------------------------------------------------------------
.. t2-top-placement.rst: top placement after the per-set pipelining
.. ---------------------------------------------------------------------------

===================================================
t2: top placement after the per-set pipelining
===================================================

Run t1 missed setup by 335.7 ps in four groups of paths. The fixes went in one
at a time, each judged at detailed placement with placement parasitics and
ideal clocks at SS. The following table gives the sequence.

=== ================================================= ========= ===========
No. Change                                            WNS (ps)  TNS (ps)
=== ================================================= ========= ===========
1   none (run t1)                                     -335.7    -11,972.7
2   rotation and write registers per set, scan-port   -63.8     -124.5
    exceptions by mode
3   set regions reaching into the bank channels       -576.3    -7,681.2
4   set regions under the banks only                  -15.1     -22.9
5   whole framer fenced under the PHY                 -384.3    -10,431.6
6   larger receive region                             -154.1    -781.2
7   merge fenced                                      -692.2    -6,637.6
8   thin strip for the receive capture registers      +65.3     0
9   pslverr fix in the APB block                      +119.3    0
10  one signal renamed                                -6.2      -6.2
11  strips for the dump capture registers (kept)      +47.9     0
=== ================================================= ========= ===========

Fencing a whole block (runs 3, 5 and 7) made timing far worse, because the
fences hold the cells of long paths apart from the logic they talk to. Only
the registers that face a macro or a partition's pins are fenced now. Runs 9
and 10 differ by 125 ps on a change that moved no logic, so placement noise at
the top is about 100 ps, and the margin of run 11 is no more than that.

The remaining worst paths of run 11 are these.

======== =================================================================
Slack    Path
======== =================================================================
+47.9 ps ``u_set1.write_data[48]`` to a bank's ``wd_in``, about 70 um up
         the bank channel
+116 ps  bank read to the rotation register
+141 ps  dump capture to the merge FIFO
+142 ps  merge ``read_pointer`` to ``tx_data``
======== =================================================================

The top has 8,858 cells and 3,226 flops after synthesis (6,898 and 2,637 in
run t1). The hard-rule check and the floorplan check pass on the placed
database, and sign-off's early checks (sdc, constrained, exceptions) pass on
its DEF.

A weakness was found while the write register went in: the full set must be
offered to the reader one cycle later, or a read and a write meet on one set
when a block completes at slot count 38. No run of the testbench completes a
block at that phase, so the testbench did not catch the missing cycle. The
RTL has the cycle, and the testbench is being extended to sweep the phase.
