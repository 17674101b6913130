# ---------------------------------------------------------------------------
# route.mk: xeng_top routing and final settings
# ---------------------------------------------------------------------------
# Read through config.mk by the layout flow only. Signals route on M2 to M7
# and the clock on M4 to M7 (config.mk and the platform); M8 and M9 carry
# the power mesh alone.
ifneq ($(DESIGN_CONFIG),)

export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(XENG_TOP)/route_layers.tcl

# Final GDS
# The partition's routed GDS is merged in. The banks, the partition's
# accumulator macros and the PHY are abstract views with no layout of their
# own.
export ADDITIONAL_GDS        = $(CORR_GDS)
export GDS_ALLOW_EMPTY       = (fake.*|serdes_x4)

endif
