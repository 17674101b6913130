.. ---------------------------------------------------------------------------
.. t3-top-route.rst: top clock tree, routing, GDS and flat timing
.. ---------------------------------------------------------------------------

==================================================
t3: top clock tree, routing, GDS and flat timing
==================================================

The top was taken from placement (run t2) through the clock tree, routing and
the GDS merged with the four partitions. Four problems stopped the first
attempts, and each was fixed before the figures below.

* The hand-built trunk with a list of clock nets left the gated branches
  unbalanced ("gate u_merge.gen_entry[6] 413 ps late"). The tree builder now
  balances all 3,178 registers (281 to 299 ps), and the trunk and delay
  buffers are added after it to bring the registers to the plan.
* The virtual clock of ``tu_sync`` made the tree builder wait for its latency
  (CTS-0961, 16 levels and 415 ps). Its latency is taken off while the tree is
  built, which gave 5 levels and 168 ps.
* Global routing stopped with "DRT-0073 ... 330 pins of blocks lie on no
  track", because the 56.538 um partition outline put three partitions off
  the M5 tracks. Each partition is now snapped to the 0.048 um grid.
* The router found no access point on 133 PHY pins, because the PHY view's M5
  obstructions stood 0.024 um from the pins where 0.072 um is needed, and its
  M9 obstructions 0.2 um from the supply pins where 1.0 um is needed. The view
  generator was corrected.

Global routing had no overflow on its first pass and used 6.5% of the tracks.
After the flow's repair (6,606 buffers and 1,055 hold buffers) one gcell edge
under the PHY keep-out's west corner was one track over its reserve, with free
physical tracks. Detailed routing ended with no violation.

The following table gives the routed figures of the top alone, with the
partitions timed by their Liberty views, each corner in its own session.

============ ========== ========= =========================================
Mode, corner Setup WNS  Hold WNS  Clock
============ ========== ========= =========================================
func SS      +95.3 ps   +36.0 ps  452 to 525 ps, skew 73 ps
func FF      +295.7 ps  +11.7 ps  skew 36 ps
shift SS     +4530.6 ps +36.0 ps
shift FF     +5008.9 ps +11.7 ps
============ ========== ========= =========================================

The project's flat timing (run f1) reads the routed top with four copies of
the partition's netlist and parasitics. It gives setup +29.6 ps at SS and hold
+9.8 ps at FF, both inside a partition, an insertion of at most 549.5 ps and a
skew of 74.6 ps over all 13,578 register and macro clock pins at SS, and a PHY
clock-pin lead of 284.5 to 303.4 ps at SS, 214.8 to 228.2 ps at TT and 175.9
to 186.1 ps at FF, inside the 140 to 340 ps window.

The top's own flops are not on scan chains in this run: the top flow swapped
and stitched none of them, and the project's scan check fails on chains 16 to
19. A whole sign-off run of the top was not made on this layout before the
scan was added.
