# ---------------------------------------------------------------------------
# station.changes: registers that release 1.1 changes in the 1.0 netlist
# ---------------------------------------------------------------------------
# copy   REGISTER                       take the new fan-in cone
# mux    REGISTER  SELECT  SOURCE       keep the old cone; take SOURCE where
#                                       SELECT is 1
# Registers that only the new netlist has are added with their cones.

# APB answers of STATION accesses
copy  u_apb.apb_pready
copy  u_apb.apb_pslverr
copy  u_apb.apb_prdata[0..6]

# Header bits 24:17, loaded from the copy where header_send (dump_sof) is 1;
# the old cone gives 0 there and stays valid for the data words
mux   u_merge.tx_data[24]      u_merge.dump_sof  u_merge.station_valid
mux   u_merge.tx_data[17..23]  u_merge.dump_sof  u_merge.station_copy[0..6]
