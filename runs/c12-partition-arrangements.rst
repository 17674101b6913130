.. ---------------------------------------------------------------------------
.. c12-partition-arrangements.rst: middle macros of the squarer partition
.. ---------------------------------------------------------------------------

======================================================
c12: two arrangements of the partition's middle macros
======================================================

Release 1.2 gives the partition an outline of 75.168 x 103.14 um (382 rows),
in which six accumulator macros stand three high in a column at the west and
east edges of the core (*Kasai-XENG specification*, Section 8.2). The other
two, of slices 3 and 7, go into the south half of the core between the
columns. Two arrangements of them were built as flow variants of their own,
with the same netlist, outline, columns, power grid and pins:

* outward, back to back about the core's centre line and 1.08 um apart, both
  from the core's south edge, slice 3 in R0 at x 28.648 um with its pins
  facing the west column and slice 7 in MY at x 38.088 um with its pins
  facing the east column,
* stacked, both on the centre line, slice 3 in R0 at (33.400, 1.104) with its
  pins facing west and slice 7 in MY at (33.336, 34.704) with its pins facing
  east, the datapath split around them.

Each variant ran the flow to global route (``make corr-compare``,
``make corr-compare-cts`` and ``make corr-compare-grt``, commit 3431f77, four
threads). At each stage the comparison script times the database at SS with
the layout constraints (scan flops, clock gates, OCV derates and
uncertainty). Placement uses ideal clocks and placement parasitics, the stage
after the clock tree propagated clocks, and global route propagated clocks
with the global routes' parasitics. A slice wire is traced from a macro's
signal pin through the buffers of repair to its slice's cells, and its length
is the sum of the traced nets' half perimeters.

Figures
=======

The figures of both variants are given in the following table. Slack is the
worst setup slack over all register paths at SS. The loop is the
accumulate loop of slice 7, the worst slice in both variants.

=============================================== ============ ============
Figure                                          Outward      Stacked
=============================================== ============ ============
worst slack, placement                          +46.7 ps     +112.5 ps
worst slack, after the tree                     +28.6 ps     +95.4 ps
worst slack, global route                       +27.6 ps     +93.0 ps
slice 7 loop, global route                      +35.3 ps     +93.0 ps
worst other slice, global route                 +86.8 ps     +108.2 ps
macro read, worst, global route                 +622.5 ps    +616.8 ps
traced slice wires, placement                   10,019 um    11,864 um
traced slice wires, global route                10,564 um    12,611 um
longest slice wire, placement                   29.9 um      32.4 um
longest slice wire, global route                29.9 um      33.6 um
global route use, all layers                    16.31%       16.68%
global route use, M6                            10.06%       13.53%
global route overflow                           none         2 on 1 edge
=============================================== ============ ============

At placement the outward variant's worst path is slice 7's own loop:

::

    compare: all registers        46.7 ps  g_slice[7].u_slice.read_data[32]$_DFF_P_/QN -> g_slice[7].u_slice.write_data[47]$_SDFF_PP0_/D

At global route its worst path is an operand of the multiply-accumulate
array, and slice 7's loop comes next:

::

    compare: all registers        27.6 ps  u_mac.operand_b_q[27]$_DFF_P_/QN -> u_mac.product[61]$_DFF_P_/D
    compare: slice 7              35.3 ps  u_mac.product[270]$_DFF_P_/QN -> g_slice[7].u_slice.write_data[47]$_SDFF_PP0_/D

The stacked variant's worst path at every stage is the product into slice
7's write register:

::

    compare: all registers        93.0 ps  u_mac.product[270]$_DFF_P_/QN -> g_slice[7].u_slice.write_data[46]$_SDFF_PP0_/D

Cause
=====

The pictures show the placed cells over global routing's congestion map of
each variant (``runs/images/c12-outward-place.png`` and
``runs/images/c12-stacked-place.png``, drawn by ``make corr-compare-images``
and copied here). In both, the multiply-accumulate array fills the middle of
the core between the columns, from about a third to two thirds of its height.
Back to back, both middle macros stand in the south third, below the array,
so slice 7's write registers sit in the channel beside its macro, south of
the products that feed them. Stacked, slice 7's macro stands
from y 34.7 um to 68.3 um, level with the array, and its write registers sit
next to it. The slice wires are longer stacked (about 18% in sum at
placement, 19% at global route), because the cells of slices 3 and 7 spread
along a stack twice as tall. The slack figures above already include those
wires.

The stacked variant's hottest gcells lie in the two channels beside the
stack, where its two M6 overflows are.

Choice
======

The stacked arrangement is built. At global route it keeps about 58 ps more
slack in the accumulate loop and 65 ps more over all register paths, and the
loop is the partition's binding margin at SS. Its two overflows on one M6
gcell edge are cleared by detailed routing (runs c13 and c14 report no route
violations).

Earlier runs of the comparison timed ideal clocks on placement parasitics
alone, and there the order of the two variants changed from run to run (the
outward one led with +85.9 against +80.1 ps in one, the stacked one by
+84.7 against +46.2 ps in another). The comparison therefore now times the
built tree with propagated clocks and goes on to global route, where the
order held at all three stages.

Not checked
===========

Neither variant was routed in detail, and the outward one was never signed
off, so its figures stop at global route. Power was not compared.
