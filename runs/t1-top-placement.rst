.. ---------------------------------------------------------------------------
.. t1-top-placement.rst: first top placement with the partition abstract
.. ---------------------------------------------------------------------------

=========================================================
t1: first top placement with the partition abstract
=========================================================

The top was synthesized with the partitions as hardened blocks (6,898 top
cells, 2,637 flops, against the plan's 14,000) and placed on a die of 388.8 x
259.2 um with the routed partition's abstract. Setup at SS missed by 335.7 ps
(TNS -11,972.7 ps) in four groups of paths.

============ ===================================================== ===========
Worst slack  Path                                                  Cause
============ ===================================================== ===========
-335.7 ps    ``u_corr2/scan_out[2]`` to ``scan_out[10]``           constraint
-321.4 ps    ``scan_in`` to ``u_corr3``                            constraint
-283.5 ps    ``u_reader.half_select`` to ``u_reader.rotate_data``  RTL
-264.0 ps    ``u_framer.write_high`` to ``u_set1_bank3.u_ram``     RTL
============ ===================================================== ===========

The scan paths were held to the core clock with the top's port budget in the
functional mode, in which they carry no data. The read cycle crossed the die,
because one rotation register took the banks of both sets, which stand on
either side of the PHY. The bank write data crossed from the framer south of
the PHY to the far banks in one cycle.

The fixes are a rotation register per set beside its banks with the set
selected in the wire stage, a write register per set beside its banks, and
scan-port constraints by mode. They are recorded with the next top run.
