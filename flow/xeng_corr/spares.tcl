# ---------------------------------------------------------------------------
# spares.tcl: spare cell regions of xeng_corr (flow/spare_cells.tcl)
# ---------------------------------------------------------------------------
# Each region: name, clusters, clock port of its spare flop, and the
# patterns of the instance names of the logic it serves. The adders on the
# write side are unnamed gates; the slices' write-data registers that they
# feed stand for them.
set spare_regions {
    {control 2 clk {u_control.*}}
    {sample  1 clk {u_sample.* smp_data_q*}}
    {dump    2 clk {u_dump.* dmp_data*}}
    {adders  2 clk {g_slice*.u_slice.write_data*}}
}
# No reset synchronizer in the partition
set spare_reset_region ""

# A cluster stands within this many um of its part's centroid
set spare_reach 20.0
# No spare within the macros' halo (floorplan check: 1.08 um), nor in the
# mouth of a channel of up to 12 um between macros
set spare_halo        1.1
set spare_channel_max 12.0
set spare_mouth       10.0
