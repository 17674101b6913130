.. ---------------------------------------------------------------------------
.. c1-partition-placement.rst: first partition placement at 941 ps
.. ---------------------------------------------------------------------------

==========================================
c1: first partition placement at 941 ps
==========================================

The first synthesis of ``xeng_corr`` at SS gave 9,692 cells with 2,582 flops
and 1,489 um2 of cell area, against the plan's 25,000 cells. The logic is
smaller than planned because the sample staging, the 16 multipliers of 4-bit
operands and the eight accumulator slices are all that the function needs. No
cell was added to reach the planned size.

The outline was sized for 54% utilization with the scan flops, taps and the
eight accumulator macros (2,247 um2), which gave a die of 56.538 x 137.16 um
and a core of 54.4 x 135.0 um. The height is set by the four macros of each
column (4 x 33.6 um). The west column is mirrored and the east column is R0,
so both columns face the datapath between them.

Global placement at 941 ps met timing with +80.2 ps at SS. The longest paths
were these.

======== ====== ===========================================================
Slack    Levels Path
======== ====== ===========================================================
80.2 ps  13     ``u_mac.operand_a_q[30]`` to ``u_mac.product[232]``
81.3 ps  18     ``g_slice[2].u_slice.read_data[48]`` to ``write_data[63]``
82.8 ps  19     ``u_mac.operand_b_q[9]`` to ``u_mac.product[169]``
======== ====== ===========================================================

SLVT was 4.3% of the cells after placement, under the 28% limit. No RTL change
followed.
