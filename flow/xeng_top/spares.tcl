# ---------------------------------------------------------------------------
# spares.tcl: spare cell regions of xeng_top (flow/spare_cells.tcl)
# ---------------------------------------------------------------------------
# Each region: name, clusters, clock port of its spare flop, and the
# patterns of the instance names of the logic it serves. The corner turn's
# control is each set's address, enable, select and read registers, without
# its data and rotation registers. The crossing band holds the sample wire
# stages toward the partitions and the dump capture registers from them.
set spare_regions {
    {apb      2 pclk {u_apb.*}}
    {status   2 clk  {u_status.*}}
    {framer   2 clk  {u_framer.*}}
    {set0     1 clk  {u_set0.read_* u_set0.write_address* u_set0.write_enable* u_set0.select*}}
    {set1     1 clk  {u_set1.read_* u_set1.write_address* u_set1.write_enable* u_set1.select*}}
    {merge    2 clk  {u_merge.*}}
    {sync     1 clk  {u_framer.sync_pulse* u_core_reset_sync.* u_core_reset_delay.* u_apb_reset_sync.*}}
    {crossing 2 clk  {u_reader.smp_* u_merge.gen_capture*}}
}
# The cluster beside tu_sync and the reset synchronizers also holds an
# asynchronous-reset flop
set spare_reset_region sync

# A cluster stands within this many um of its part's centroid
set spare_reach 20.0
# No spare within the macros' row halo (2 um), in the PHY keep-out (a
# blockage), nor in the mouth of a 10.8 um channel between banks or
# partitions
set spare_halo        2.2
set spare_channel_max 12.0
set spare_mouth       10.0
