# ---------------------------------------------------------------------------
# eco.tcl: functional ECO on a routed top
# ---------------------------------------------------------------------------
# ECO_START is the routed start database and ECO_PATCH the patch that
# make_patch.py wrote. One session runs every stage, since the incremental
# global route spans them, and writes a database after each.

set eco [file dirname [info script]]
read_db $::env(ECO_START)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Fillers make room for the new cells; the routing session starts before
# the first edit
remove_fillers
global_route -start_incremental

source $eco/patch.tcl
write_db $::env(RESULTS_DIR)/eco_1_patch.odb

source $eco/place.tcl
write_db $::env(RESULTS_DIR)/eco_2_place.odb

source $eco/repair.tcl
write_db $::env(RESULTS_DIR)/eco_3_repair.odb

source $eco/route.tcl
write_db $::env(RESULTS_DIR)/eco_4_route.odb

source $eco/fix.tcl

# Filler cells back into the free sites
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
