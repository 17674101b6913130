.. ---------------------------------------------------------------------------
.. t4-top-scan.rst: the top with full scan, routed again
.. ---------------------------------------------------------------------------

============================================
t4: the top with full scan, routed again
============================================

The project's scan check failed on run t3, because the top flow swapped and
stitched none of its own flops: "chains 16 to 19 tied low, 3,220 plain
DFFHQN". The top flow now runs the partition's swap and stitch scripts with
the top's domains, which gave chains of 1,060, 1,058 and 1,058 flops on
``clk`` and 44 on ``pclk``. The six reset-synchronizer flops have an
asynchronous reset and no scan twin, so they stay off the chains. Each
two-flop synchronizer keeps its two flops next to each other inside a chain.

The shift paths first met FF hold by only +1.5 ps, so the flow's hold margin
was set to 10 ps. The following table compares the routed figures with run
t3, each corner in its own session.

=============== ============ ============
Figure          t3           t4
=============== ============ ============
setup, SS       +95.3 ps     +106.0 ps
hold, SS        +36.0 ps     +26.8 ps
setup, FF       +295.7 ps    +270.8 ps
hold, FF        +11.7 ps     +9.8 ps
hold buffers    535          851
cell area       3,348 um2    3,547 um2
=============== ============ ============

Global routing ended with six M2 gcell edges just over the adjusted capacity,
each with free physical tracks, and detailed routing with no violation. The
project's scan check shifts a pattern through all 20 chains of the routed top
and passes.

Flat timing on this layout (run f2) gives setup +29.6 ps at SS and hold +9.8
ps at FF, an insertion of at most 551.3 ps and a skew of 78.3 ps at SS. The
PHY clock-pin lead is 290.9 to 342.2 ps at SS, so one register,
``u_merge.tx_data[31]``, lies 2.2 ps beyond the 340 ps edge of the window.
At TT (217.2 to 253.5 ps) and FF (175.4 to 203.5 ps) the lead is inside it.
The layout of run t5, built again for other fixes, has a lead of 280.9 to
308.3 ps at SS. No change aimed at the lead, so its 32 ps of margin there is
what that tree happened to give, and the lead stays a figure to watch at every
rebuild.
