# ---------------------------------------------------------------------------
# config.mk: xeng_corr layout settings by stage
# ---------------------------------------------------------------------------
# Read by the layout flow only. The project's Makefile also includes
# flow/*/*.mk, so everything here waits for DESIGN_CONFIG.
ifneq ($(DESIGN_CONFIG),)

XENG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
XENG_FLOW := $(XENG_ROOT)/flow

# ---------------------------------------------------------------------------
# Design and libraries
# ---------------------------------------------------------------------------
export DESIGN_NAME         = xeng_corr
export DESIGN_NICKNAME     = xeng_corr
export PLATFORM            = asap7
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export GDS_ALLOW_EMPTY     = fakeregfile_128x64
export SDC_FILE            = $(XENG_ROOT)/constraints/xeng_corr/layout.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Core height: three macros of 33.6 um stand above the step to the M4 grid
# (1.104 um) and reach 101.904 um, so the core needs 374 rows of 0.27 um (to
# 102.06 um); 373 would not hold them. The die leaves four rows all round,
# so it is 382 rows (103.14 um) tall. Core width, for 54% utilization: the
# netlist's cells (1,489 um2), their scan twins (+188 um2), the taps (37 um2)
# and the eight macros (2,247 um2) make 3,961 um2, which over 0.54 and
# 100.98 um is 72.6 um; 1,352 sites of 0.054 um (73.008 um) give 53.7%, and
# the die, 1,392 sites, is 75.168 x 103.14 um = 7,752.8 um2.
export DIE_AREA            = 0 0 75.168 103.140
export CORE_AREA           = 1.080 1.080 74.088 102.060
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export IO_CONSTRAINTS      = $(XENG_FLOW)/xeng_corr/pins.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export POST_FLOORPLAN_TCL  = $(XENG_FLOW)/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(XENG_FLOW)/xeng_corr/macros.tcl
# The two middle macros' arrangement (macros.tcl); the other is placed for
# comparison as a flow variant of its own name (corr-compare)
export CORR_MACRO_ARRANGEMENT ?= stacked
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54

# Power grid
export PDN_TCL             = $(XENG_FLOW)/xeng_corr/pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY       = 0.62
export POST_GLOBAL_PLACE_TCL = $(XENG_FLOW)/scan_stitch.tcl
export SCAN_DOMAINS        = clk:0,1,2,3
export SCAN_MAX_FLOPS      = 1500
export SCAN_PORT_BUFFER    = BUFx2_ASAP7_75t_R A Y

# ---------------------------------------------------------------------------
# Clock tree and routing
# ---------------------------------------------------------------------------
include $(XENG_FLOW)/xeng_corr/clock.mk
include $(XENG_FLOW)/xeng_corr/route.mk

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1

endif
