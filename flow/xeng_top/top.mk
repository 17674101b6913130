# ---------------------------------------------------------------------------
# top.mk: layout targets of the xeng_top level
# ---------------------------------------------------------------------------
# The netlist (TOP_NETLIST) comes from top-synth, and the partition's
# abstract from its own flow.

TOP_FLOW_BUILD    := $(CURDIR)/build/top-flow
TOP_FLOW_RESULTS  := $(TOP_FLOW_BUILD)/results/asap7/xeng_top/base
TOP_FLOW_DEF      := $(TOP_FLOW_BUILD)/xeng_top_placed.def
TOP_FLOW_LAYOUT   := $(wildcard flow/xeng_top/*.tcl) flow/xeng_top/config.mk $(wildcard constraints/xeng_top/*.sdc)
TOP_CORR_ABSTRACT ?= $(CURDIR)/build/corr-flow/abstract
TOP_FLOW_ORFS      = cd $(TOP_FLOW_BUILD) && $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/xeng_top/config.mk \
                     WORK_HOME=$(TOP_FLOW_BUILD) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
                     CORR_ABSTRACT=$(TOP_CORR_ABSTRACT)
TOP_FLOW_SKIP      = -o $(TOP_FLOW_RESULTS)/1_2_yosys.v -o $(TOP_FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: top-floorplan top-place top-cts top-check top-check-bad top-early top-image

# Floorplan, macros, keep-out, grid and bumps. The netlist is put in place
# of the flow's own synthesis, which -o skips.
top-floorplan: $(TOP_FLOW_RESULTS)/2_floorplan.odb
$(TOP_FLOW_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_FLOW_LAYOUT)
	rm -rf $(TOP_FLOW_BUILD)/results $(TOP_FLOW_BUILD)/logs $(TOP_FLOW_BUILD)/objects $(TOP_FLOW_BUILD)/reports
	mkdir -p $(TOP_FLOW_RESULTS)
	cp $(TOP_NETLIST) $(TOP_FLOW_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/xeng_top/layout.sdc" > $(TOP_FLOW_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW_ORFS) $(TOP_FLOW_SKIP) $@

# Global and detailed placement
top-place: $(TOP_FLOW_RESULTS)/3_place.odb
$(TOP_FLOW_RESULTS)/3_place.odb: $(TOP_FLOW_RESULTS)/2_floorplan.odb
	$(TOP_FLOW_ORFS) $(TOP_FLOW_SKIP) $@

# Clock tree, with the banks, partitions and PHY hung on it afterwards
top-cts: $(TOP_FLOW_RESULTS)/4_1_cts.odb
$(TOP_FLOW_RESULTS)/4_1_cts.odb: $(TOP_FLOW_RESULTS)/3_place.odb
	$(TOP_FLOW_ORFS) $(TOP_FLOW_SKIP) $@

# Hard rules of the flow, then the floorplan targets, on the placed database
top-check: $(TOP_FLOW_DEF)
$(TOP_FLOW_DEF): $(TOP_FLOW_RESULTS)/3_place.odb flow/check_stage.tcl flow/xeng_top/check_floorplan.tcl
	$(TOP_FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_stage.tcl RUN_LOG_NAME_STEM=check_3_place \
	    CHECK_STAGE=3_place CHECK_SDC=$(CURDIR)/constraints/xeng_top/layout.sdc \
	    CHECK_DEF=$@.tmp CHECK_REPORT=$(TOP_FLOW_BUILD)/xeng_top_placed_timing.rpt
	$(TOP_FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/xeng_top/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    FLOORPLAN_INPUT=$(TOP_FLOW_RESULTS)/3_place.odb
	mv $@.tmp $@

# The floorplan check must fail on the placed DEF with one port moved from
# the west edge to the east edge.
top-check-bad: $(TOP_FLOW_DEF)
	awk '/^ *- apb_psel \+ NET/ {port = 1} port && /FIXED|PLACED/ {sub(/\( [0-9]+ /, "( 388752 "); port = 0} {print}' \
	    $(TOP_FLOW_DEF) > $(TOP_FLOW_BUILD)/xeng_top_bad_port.def
	! ($(TOP_FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/xeng_top/check_floorplan.tcl RUN_LOG_NAME_STEM=check_bad_port \
	    FLOORPLAN_INPUT=$(TOP_FLOW_BUILD)/xeng_top_bad_port.def)
	grep -q "^ports on west edge *FAIL" $(TOP_FLOW_BUILD)/logs/asap7/xeng_top/base/check_bad_port.log

# Constraints of both modes against the placed design
top-early: $(TOP_FLOW_DEF)
	signoff run signoff/xeng_top.toml --early $(TOP_FLOW_DEF)

# Picture of the placed floorplan, drawn by the open GUI without a display
TOP_FLOW_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(CURDIR)/views/serdes_x4.lef \
                 $(TOP_CORR_ABSTRACT)/xeng_corr.lef

top-image: $(TOP_FLOW_DEF) flow/xeng_top/image.tcl
	cd $(TOP_FLOW_BUILD) && QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TOP_FLOW_LEFS)" IMAGE_DEF=$(TOP_FLOW_DEF) \
	    IMAGE_FILE=$(TOP_FLOW_BUILD)/xeng_top_placed.png openroad -gui $(CURDIR)/flow/xeng_top/image.tcl
