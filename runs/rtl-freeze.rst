.. ---------------------------------------------------------------------------
.. rtl-freeze.rst: RTL freeze of both levels
.. ---------------------------------------------------------------------------

===========
RTL freeze
===========

The RTL of both levels is frozen at commit 4663cf2 ("Assert the partitions'
reset at once, and write the merge FIFO as registers"). The frozen files are
the ones that ``designs/xeng_corr.json`` and ``designs/xeng_top.json`` list,
all under ``rtl/``; git's tree of ``rtl/`` at that commit is
``ccda5873aa8dd0da44aed045211b6b86294e32e3``, and ``git diff 4663cf2 --
rtl designs`` is empty on every later commit until a change is recorded
below.

What the freeze rests on, every figure from the frozen RTL:

* partition ``xeng_corr``: SIGNOFF PASS in a whole run (c4, commit 93ca6b3);
* top ``xeng_top``: every sign-off check passed in a whole run (t6, commit
  93ca6b3), the verdict failing only on its two pending rows, which were then
  removed;
* flat timing, insertion, skew, PHY balance, scan shift through all 20
  chains, the reset check and the SLVT share (``make checks``, run f3, commit
  93ca6b3);
* line and branch coverage from the testbench's twelve runs, sign-off's
  ``coverage`` check on the RTL and benches of commit 28fc1eb: partition 100%
  of 148 lines and 100% of 49 branches, top 100% of 517 lines and 100% of 208
  branches. From commit 75f0c37 CI runs this check at both levels;
* mutants (runs c4 and t6): partition 29 of 30 caught over all modules and 18
  of 20 in control logic, top 29 of 30 and 19 of 20. The survivors are named
  in the README with the reason that no test reaches them.

Rule from here on: an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message and entered below
with the run that shows the result. Any change to ``rtl/`` also reruns the
partition's whole sign-off run, since the top's level check reads it.

Changes after the freeze
========================

None.
