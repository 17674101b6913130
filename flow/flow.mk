# ---------------------------------------------------------------------------
# flow.mk: synthesis and layout targets of each level
# ---------------------------------------------------------------------------

# Cells barred in layout: the platform's list, and DFFHQx4, which has no scan twin
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
KIT_LIB         := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: views

# Macro and PHY views, generated and committed
views:
	$(PYTHON) views/make_views.py

# ---------------------------------------------------------------------------
# xeng_corr
# ---------------------------------------------------------------------------
CORR_BUILD    := $(CURDIR)/build/corr-flow
CORR_RESULTS  := $(CORR_BUILD)/results/asap7/xeng_corr/base
CORR_NETLIST  := $(CORR_BUILD)/xeng_corr_synth.v
CORR_DEF      := $(CORR_BUILD)/xeng_corr_placed.def
CORR_VIEWS    := $(CURDIR)/views/fakeregfile_128x64.lib
CORR_DESIGN   := $(wildcard designs/xeng_corr.json)
CORR_SOURCES  := $(if $(CORR_DESIGN),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CORR_DESIGN)"))["files"]))'),$(wildcard rtl/*.sv))
CORR_LAYOUT   := $(wildcard flow/xeng_corr/*) $(wildcard flow/*.tcl) $(wildcard constraints/xeng_corr/*.sdc)
CORR_ORFS      = cd $(CORR_BUILD) && $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/xeng_corr/config.mk \
                 WORK_HOME=$(CORR_BUILD) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" SYNTH_NETLIST_FILES=$(CORR_NETLIST)

.PHONY: corr-synth corr-place corr-check corr-early

# Synthesis at SS, with the functional constraints
corr-synth: $(CORR_NETLIST)
$(CORR_NETLIST): $(CORR_DESIGN) $(CORR_SOURCES) $(wildcard constraints/xeng_corr/*.sdc) $(CORR_VIEWS) tools/synth.tcl
	mkdir -p $(@D)
	$(call synthesize,xeng_corr,$@,constraints/xeng_corr/func.sdc,$(CORR_BUILD)/xeng_corr_synth.txt,$(CORR_SOURCES),$(CORR_VIEWS),rst_n)
	tail -6 $(CORR_BUILD)/xeng_corr_synth.txt

# Floorplan, scan swap, macros, grid and global placement with stitched chains.
# The netlist is put in place of the flow's own synthesis, which -o skips.
corr-place: $(CORR_RESULTS)/3_3_place_gp.odb
$(CORR_RESULTS)/3_3_place_gp.odb: $(CORR_NETLIST) $(CORR_LAYOUT)
	rm -rf $(CORR_BUILD)/results $(CORR_BUILD)/logs $(CORR_BUILD)/objects $(CORR_BUILD)/reports
	mkdir -p $(CORR_RESULTS)
	cp $(CORR_NETLIST) $(CORR_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/xeng_corr/layout.sdc" > $(CORR_RESULTS)/1_2_yosys.sdc
	$(CORR_ORFS) -o $(CORR_RESULTS)/1_2_yosys.v -o $(CORR_RESULTS)/1_2_yosys.sdc $@

# Hard rules on the placed database, its DEF and its worst paths
corr-check: $(CORR_DEF)
$(CORR_DEF): $(CORR_RESULTS)/3_3_place_gp.odb flow/check_stage.tcl
	$(CORR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_stage.tcl RUN_LOG_NAME_STEM=check_3_3 \
	    CHECK_STAGE=3_3_place_gp CHECK_SDC=$(CURDIR)/constraints/xeng_corr/layout.sdc CHECK_PINS_INWARD=1 \
	    CHECK_DEF=$@ CHECK_REPORT=$(CORR_BUILD)/xeng_corr_placed_timing.rpt

# Constraints of both modes against the placed design
corr-early: $(CORR_DEF)
	signoff run signoff/xeng_corr.toml --early $(CORR_DEF)

# ---------------------------------------------------------------------------
# xeng_top
# ---------------------------------------------------------------------------
TOP_BUILD     := $(CURDIR)/build/top-synth
TOP_NETLIST   := $(TOP_BUILD)/xeng_top.v
TOP_DESIGN    := $(wildcard designs/xeng_top.json)
TOP_SOURCES   := $(if $(TOP_DESIGN),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))'),$(wildcard rtl/*.sv))
TOP_VIEWS     := $(KIT_LIB)/fakeram_256x128.lib $(CURDIR)/views/serdes_x4_ss.lib \
                 $(wildcard $(CURDIR)/build/corr-flow/abstract/xeng_corr_ss.lib)

.PHONY: top-synth

# Synthesis at SS with the partitions as hardened blocks
top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): $(TOP_DESIGN) $(TOP_SOURCES) $(wildcard constraints/xeng_top/*.sdc) $(TOP_VIEWS) tools/synth.tcl
	mkdir -p $(@D)
	$(call synthesize,xeng_top,$@,constraints/xeng_top/func.sdc,$(TOP_BUILD)/xeng_top_synth.txt,$(TOP_SOURCES),$(TOP_VIEWS),rst_n presetn,xeng_corr)
	tail -6 $(TOP_BUILD)/xeng_top_synth.txt
