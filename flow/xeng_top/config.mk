# ---------------------------------------------------------------------------
# config.mk: xeng_top layout settings by stage
# ---------------------------------------------------------------------------
# Read by the layout flow only; everything waits for DESIGN_CONFIG.
ifneq ($(DESIGN_CONFIG),)

XENG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
XENG_TOP  := $(XENG_ROOT)/flow/xeng_top

# ---------------------------------------------------------------------------
# Design and libraries
# ---------------------------------------------------------------------------
# The partition's abstract comes from its own flow. The banks' model is
# typical only, so it stands in both corners.
CORR_ABSTRACT ?= $(XENG_ROOT)/build/corr-flow/abstract
CORR_GDS      ?= $(XENG_ROOT)/build/corr-flow/results/asap7/xeng_corr/base/6_final.gds
BANK_LIB       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
PHY_LEF       ?= $(XENG_ROOT)/views/serdes_x4.lef

export DESIGN_NAME         = xeng_top
export DESIGN_NICKNAME     = xeng_top
export PLATFORM            = asap7
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(BANK_LIB) $(XENG_ROOT)/views/serdes_x4_ss.lib \
                             $(CORR_ABSTRACT)/xeng_corr_ss.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(BANK_LIB) $(XENG_ROOT)/views/serdes_x4_ff.lib \
                             $(CORR_ABSTRACT)/xeng_corr_ff.lib
export ADDITIONAL_LIBS     = $(BANK_LIB) $(XENG_ROOT)/views/serdes_x4_ss.lib $(CORR_ABSTRACT)/xeng_corr_ss.lib
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PHY_LEF) \
                             $(CORR_ABSTRACT)/xeng_corr.lef
export SDC_FILE            = $(XENG_ROOT)/constraints/xeng_top/layout.sdc

# M8 and M9 carry the power mesh, and the platform gives them no resistance
export LAYER_PARASITICS_FILE = $(XENG_TOP)/layer_rc.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The die follows from the partition and PHY outlines (floorplan.tcl). Its
# height stacks the partition row, a crossing of 30 um and the PHY, and its
# width is 1.5 times that. The top's own cells fill about a sixth of the
# rows that remain.
export PRE_FLOORPLAN_TCL   = $(XENG_TOP)/floorplan.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export IO_CONSTRAINTS      = $(XENG_TOP)/pins.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export PLACE_PINS_ARGS     = -exclude top:* -exclude right:* -exclude bottom:*
export POST_FLOORPLAN_TCL  = $(XENG_ROOT)/flow/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(XENG_TOP)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PRE_TAPCELL_TCL     = $(XENG_TOP)/keepout.tcl

# Power grid
export PDN_TCL             = $(XENG_TOP)/pdn.tcl
export POST_PDN_TCL        = $(XENG_TOP)/supply.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY                = 0.40

# Each set's own registers beside its banks, the receive capture under the PHY
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(XENG_TOP)/regions.tcl

# Scan chains of the top's own flops: 16 to 18 on clk, 19 on pclk. Chains 0
# to 15 pass through the partitions and are joined in the RTL. The reset
# synchronizers' flops have an asynchronous reset and no scan twin, so they
# stay out of every chain.
export POST_GLOBAL_PLACE_TCL        = $(XENG_ROOT)/flow/scan_stitch.tcl
export SCAN_DOMAINS                 = clk:16,17,18 pclk:19
export SCAN_MAX_FLOPS               = 1500
export SCAN_PORT_BUFFER             = BUFx2_ASAP7_75t_R A Y

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
export PRE_CTS_TCL            = $(XENG_TOP)/clock.tcl
export POST_CTS_TCL           = $(XENG_TOP)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL

# Repair keeps 20 ps of hold in hand. The chains' shift paths have no logic
# between flops: without a margin they met hold at FF by 1.5 ps, and with
# 10 ps by 3.3 ps after extraction. 40 ps here cost tu_sync 52 ps of setup
# from the chip's launch, so scan inputs alone get more (clock_post.tcl).
# Hold repair takes no path's setup under the setup margin, and setup repair
# aims at it too. With none (run t18), hold buffers went onto the worst setup
# path, a merge-FIFO register to tx_data[20] that had 59 ps of hold at FF
# once routed, and the top's setup at SS fell from 77.3 ps (release 1.1) to
# 54.1; with 75 ps it is 145.0 for the same cell area and hold.
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 75

# ---------------------------------------------------------------------------
# Routing and final GDS
# ---------------------------------------------------------------------------
include $(XENG_TOP)/route.mk

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1

endif
