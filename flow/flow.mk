# ---------------------------------------------------------------------------
# flow.mk: synthesis and layout targets of each level
# ---------------------------------------------------------------------------

# Cells barred in layout: the platform's list, and DFFHQx4, which has no scan twin
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
KIT_LIB         := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty for timing the final results at one corner (ss, tt or ff)
# Every cell group at every threshold voltage, and the earliest release where
# the kit holds two (SIMPLE RVT FF). The macro and PHY views of each level
# follow, and the partition's abstract at the top.
corner_tag       = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,$(if $(filter ff,$(1)),FF,$(error no corner $(1)))))
cell_libs        = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                   $(firstword $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_$(call corner_tag,$(1))_nldm_*)))))
BANK_LIB        := $(KIT_LIB)/fakeram_256x128.lib
phy_lib          = $(CURDIR)/views/serdes_x4_$(1).lib
corr_view_libs   = $(CORR_VIEWS)
top_view_libs    = $(BANK_LIB) $(call phy_lib,$(1)) $(CORR_FINAL_ABSTRACT)/xeng_corr_$(1).lib

.PHONY: views

# PHY views, generated and committed
views:
	$(PYTHON) views/make_views.py

# ---------------------------------------------------------------------------
# xeng_corr
# ---------------------------------------------------------------------------
CORR_BUILD    := $(CURDIR)/build/corr-flow
CORR_RESULTS  := $(CORR_BUILD)/results/asap7/xeng_corr/base
CORR_NETLIST  := $(CORR_BUILD)/xeng_corr_synth.v
CORR_STAGES   := $(CORR_BUILD)/xeng_corr_stages
CORR_DEF      := $(CORR_BUILD)/xeng_corr_placed.def
CORR_VIEWS    := $(KIT_LIB)/fakeregfile_128x64.lib
CORR_DESIGN   := $(wildcard designs/xeng_corr.json)
CORR_SOURCES  := $(if $(CORR_DESIGN),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CORR_DESIGN)"))["files"]))'),$(wildcard rtl/*.sv))
CORR_ABSTRACT := $(CORR_BUILD)/abstract
include flow/xeng_corr/cells.mk
CORR_LAYOUT   := flow/xeng_corr/config.mk flow/xeng_corr/cells.mk flow/xeng_corr/macros.tcl \
                 flow/xeng_corr/pdn.tcl flow/xeng_corr/pins.tcl flow/xeng_corr/pins_frozen.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
                 constraints/xeng_corr/layout.sdc constraints/xeng_corr/partition.sdc
CORR_CLOCK    := flow/xeng_corr/clock.mk flow/xeng_corr/layer_rc.tcl flow/xeng_corr/clock_post.tcl
CORR_ROUTE    := flow/xeng_corr/route.mk
CORR_ORFS      = cd $(CORR_BUILD) && $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/xeng_corr/config.mk \
                 WORK_HOME=$(CORR_BUILD) DONT_USE_CELLS="$(CORR_DONT_USE)" SYNTH_NETLIST_FILES=$(CORR_NETLIST)
CORR_SKIP      = -o $(CORR_RESULTS)/1_2_yosys.v -o $(CORR_RESULTS)/1_2_yosys.sdc
CORR_LOGS     := $(CORR_BUILD)/logs/asap7/xeng_corr/base

.PHONY: corr-synth corr-place corr-check corr-check-bad corr-early corr-equiv corr-equiv-bad \
        corr-cts corr-route corr-final corr-timing corr-abstract corr-base-final

# Synthesis at SS, with the functional constraints
corr-synth: $(CORR_NETLIST)
$(CORR_NETLIST): $(call content,corr-synth,$(CORR_DESIGN) $(CORR_SOURCES) constraints/xeng_corr/func.sdc constraints/xeng_corr/synth.sdc \
                     constraints/xeng_corr/partition.sdc $(CORR_VIEWS) tools/synth.tcl)
	mkdir -p $(@D)
	$(call synthesize,xeng_corr,$@,constraints/xeng_corr/synth.sdc,$(CORR_BUILD)/xeng_corr_synth.txt,$(CORR_SOURCES),$(CORR_VIEWS),rst_n,,$(CORR_STAGES))
	tail -6 $(CORR_BUILD)/xeng_corr_synth.txt

# Floorplan, scan swap, macros, grid and global placement with stitched chains.
# The netlist is put in place of the flow's own synthesis, which -o skips.
corr-place: $(CORR_RESULTS)/3_3_place_gp.odb
$(CORR_RESULTS)/3_3_place_gp.odb: $(CORR_NETLIST) $(call content,corr-layout,$(CORR_LAYOUT))
	rm -rf $(CORR_BUILD)/results $(CORR_BUILD)/logs $(CORR_BUILD)/objects $(CORR_BUILD)/reports
	mkdir -p $(CORR_RESULTS)
	cp $(CORR_NETLIST) $(CORR_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/xeng_corr/layout.sdc" > $(CORR_RESULTS)/1_2_yosys.sdc
	$(CORR_ORFS) $(CORR_SKIP) $@

# Floorplan and scan targets of a database or DEF, with utilization judged
# unless PLACED is 0
# $(call corr_floorplan,INPUT,LOG_STEM[,PLACED])
corr_floorplan = $(CORR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/xeng_corr/check_floorplan.tcl RUN_LOG_NAME_STEM=$(2) \
                 FLOORPLAN_INPUT=$(1) $(if $(3),FLOORPLAN_PLACED=$(3))

# Hard rules on the placed database, its DEF and its worst paths, then the
# floorplan and scan targets
corr-check: $(CORR_DEF)
$(CORR_DEF): $(CORR_RESULTS)/3_3_place_gp.odb \
             $(call content,corr-check,flow/check_stage.tcl flow/xeng_corr/check_floorplan.tcl constraints/xeng_corr/layout.sdc)
	$(CORR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_stage.tcl RUN_LOG_NAME_STEM=check_3_3 \
	    CHECK_STAGE=3_3_place_gp CHECK_SDC=$(CURDIR)/constraints/xeng_corr/layout.sdc CHECK_PINS_INWARD=1 \
	    CHECK_DEF=$@.tmp CHECK_REPORT=$(CORR_BUILD)/xeng_corr_placed_timing.rpt
	$(call corr_floorplan,$(CORR_RESULTS)/3_3_place_gp.odb,floorplan_3_3) FLOORPLAN_LEGAL=0
	mv $@.tmp $@

# The floorplan check must fail on a copy of the placed database with one
# dump pin moved to the south edge, the north-east and upper middle macros
# mirrored and chain 0 cut at its first flop. Sign-off plants the same faults in the final one.
corr-check-bad: $(CORR_RESULTS)/3_3_place_gp.odb
	$(call plant,tests/faults/corr_floorplan.tcl,$<,$(CORR_BUILD)/xeng_corr_bad_floorplan.odb)
	! ($(call corr_floorplan,$(CORR_BUILD)/xeng_corr_bad_floorplan.odb,floorplan_bad))
	for target in "pins on north edge" "macro orientation" "middle macros" "scan chains"; do \
	    grep -q "^$$target  *FAIL" $(CORR_LOGS)/floorplan_bad.log || exit 1; \
	done

# Constraints of both modes against the placed design
corr-early: $(CORR_DEF)
	signoff run signoff/xeng_corr.toml --early $(CORR_DEF)

# Equivalence of the placed, stitched netlist with the RTL, in functional
# mode: scan_en is held at 0, and the scan outputs, which the RTL ties low,
# are left out of both sides.
# $(call corr_equiv,DATABASE,NAME): netlist of DATABASE and its proof, in
# files and a run folder of that name
CORR_EQ    := $(CURDIR)/build/corr-eq
corr_equiv  = mkdir -p $(CORR_EQ) && \
              ($(CORR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=netlist_$(2) \
                  NETLIST_DATABASE=$(1) NETLIST_FILE=$(CORR_EQ)/xeng_corr_$(2).v \
                  NETLIST_COMPARE_FILE=$(CORR_EQ)/xeng_corr_$(2)_compare.v NETLIST_DROP_PORTS="scan_out*") && \
              $(call equivalence,xeng_corr,$(CORR_EQ)/$(2),$(CORR_EQ)/xeng_corr_$(2)_compare.v,$(CORR_STAGES),$(CORR_SOURCES),$(CORR_VIEWS),scan_out,scan_en:0,clk)

# The proof of the placed database as it stands. It has no prerequisites,
# so that it never starts synthesis or the flow.
.PHONY: corr-equiv-check
corr-equiv-check:
	$(call corr_equiv,$(CORR_RESULTS)/3_3_place_gp.odb,placed)

corr-equiv: $(CORR_EQ)/placed.pass
$(CORR_EQ)/placed.pass: $(CORR_RESULTS)/3_3_place_gp.odb $(CORR_NETLIST) \
        $(call content,corr-equiv,$(CORR_SOURCES) $(CORR_VIEWS) flow/write_netlist.tcl tools/equiv.sh)
	rm -f $@
	$(MAKE) --no-print-directory corr-equiv-check
	touch $@

# The proof must tell the RTL apart from a copy of the placed database with
# one gate changed, by a definite answer (exit 1) and not by a time-out.
corr-equiv-bad: $(CORR_RESULTS)/3_3_place_gp.odb $(CORR_NETLIST)
	mkdir -p $(CORR_EQ)
	$(call plant,tests/faults/swap_gate.tcl,$<,$(CORR_EQ)/changed.odb)
	status=0; $(call corr_equiv,$(CORR_EQ)/changed.odb,changed) || status=$$?; \
	    test $$status -eq 1 || { echo "equivalence: the changed netlist gave exit $$status, not 1"; exit 1; }
	@echo "equivalence: the changed netlist is told apart, as it must be"

# Each later stage starts again from the database of the stage before it
# when that database or the stage's own settings change: the stage's
# results and every later one are removed, and the flow, given its input
# files as old (-o), rebuilds only the stage. Each stage also asks for the
# constraints file that the next one reads.
corr_from = $(foreach file,$(1),-o $(CORR_RESULTS)/$(file))

# Repair, detailed placement and clock tree
corr-cts: $(CORR_RESULTS)/4_cts.odb
$(CORR_RESULTS)/4_cts.odb: $(CORR_RESULTS)/3_3_place_gp.odb $(call content,corr-clock,$(CORR_CLOCK))
	cd $(CORR_RESULTS) && rm -f 3_4_* 3_5_* 3_6_* 3_place.* 4_* 5_* 6_*
	$(CORR_ORFS) $(CORR_SKIP) $(call corr_from,3_3_place_gp.odb 2_floorplan.sdc) $@

# Global route, which stops on overflow, then detailed route and filler
# cells. Detailed routing may take THREADS=8 when nothing else runs.
$(CORR_RESULTS)/5_1_grt.odb: $(CORR_RESULTS)/4_cts.odb $(call content,corr-route,$(CORR_ROUTE))
	cd $(CORR_RESULTS) && rm -f 5_* 6_*
	$(CORR_ORFS) $(CORR_SKIP) $(call corr_from,4_cts.odb 4_cts.sdc) $@

corr-route: $(CORR_RESULTS)/5_route.odb
$(CORR_RESULTS)/5_route.odb: $(CORR_RESULTS)/5_1_grt.odb
	cd $(CORR_RESULTS) && rm -f 5_2_* 5_3_* 5_route.* 6_*
	$(CORR_ORFS) $(CORR_SKIP) $(call corr_from,5_1_grt.odb 5_1_grt.sdc) $@ $(CORR_RESULTS)/5_route.sdc

# Final database, DEF, netlist, parasitics and GDS of release 1.3's layout,
# without spares: its abstract (corr-abstract) is what the top's layout reads
# up to routing, so that the top's routed database stays release 1.3's
.PHONY: corr-base-final corr-final-check
corr-base-final: $(CORR_RESULTS)/6_final.gds
$(CORR_RESULTS)/6_final.gds: $(CORR_RESULTS)/5_route.odb
	cd $(CORR_RESULTS) && rm -f 6_*
	rm -f $(CORR_LOGS)/6_*
	$(CORR_ORFS) $(CORR_SKIP) $(call corr_from,5_route.odb 5_route.sdc) $@

# Spare stage (flow/spare_cells.tcl): spare clusters by region on the routed
# database, every cell of release 1.3 kept where it is, the new nets routed,
# then the scan-input hold pass on the extracted database. The final stage
# starts from the result, which the flow keeps as its variant spare.
CORR_FINAL          := $(CORR_BUILD)/results/asap7/xeng_corr/spare
CORR_FINAL_LOGS     := $(CORR_BUILD)/logs/asap7/xeng_corr/spare
CORR_FINAL_ABSTRACT := $(CORR_BUILD)/final-abstract
CORR_FINAL_ORFS      = $(CORR_ORFS) FLOW_VARIANT=spare
CORR_SPARE          := flow/spare_cells.tcl flow/free_sites.tcl flow/shift_hold.tcl flow/xeng_corr/spares.tcl
# $(call spare_stage,ORFS,LOGS,REGIONS,STITCH_LOG,HOLD_PASS[,FAULT])
spare_stage = $(1) run RUN_SCRIPT=$(CURDIR)/flow/spare_cells.tcl RUN_LOG_NAME_STEM=5_5_spare$(if $(6),_$(6)) \
                  SPARE_REGIONS=$(CURDIR)/$(3) SPARE_STITCH_LOG=$(4) SPARE_HOLD_PASS=$(5) $(if $(6),SPARE_FAULT=$(6)) \
                  > /dev/null || { grep "^spare\|^shift hold\|^Error" $(2)/5_5_spare$(if $(6),_$(6)).log; exit 1; }; \
              grep "^spare\|^scan stitch\|^shift hold" $(2)/5_5_spare$(if $(6),_$(6)).log

.PHONY: corr-spare corr-spare-bad
corr-spare: $(CORR_FINAL)/5_route.odb
$(CORR_FINAL)/5_route.odb: $(CORR_RESULTS)/5_route.odb $(call content,corr-spare,$(CORR_SPARE))
	rm -rf $(CORR_FINAL) $(CORR_FINAL_LOGS) $(CORR_RESULTS)/5_5_spare.*
	$(call spare_stage,$(CORR_ORFS),$(CORR_LOGS),flow/xeng_corr/spares.tcl,$(CORR_LOGS)/3_3_place_gp.log,1)
	mkdir -p $(CORR_FINAL)
	cp $(CORR_RESULTS)/5_5_spare.sdc $(CORR_FINAL)/5_route.sdc
	cp $(CORR_RESULTS)/5_5_spare.odb $@

# The stage with its first spare flop put on a gated leaf must fail its
# clock trace check. It writes no result of the flow.
corr-spare-bad: $(CORR_RESULTS)/5_route.odb
	mkdir -p $(CORR_BUILD)/spare-bad
	! ($(call spare_stage,$(CORR_ORFS) SPARE_OUTPUT=$(CORR_BUILD)/spare-bad/5_5_spare,$(CORR_LOGS),flow/xeng_corr/spares.tcl,$(CORR_LOGS)/3_3_place_gp.log,0,gated_leaf))
	grep "^spare clock trace: FAIL .*ICG" $(CORR_LOGS)/5_5_spare_gated_leaf.log
	@echo "spare clock trace: a spare on a gated leaf fails, as it must"

# Final database, DEF, netlist, parasitics and GDS with the spares, held
# again to the floorplan targets, now with the routed wires
corr-final: $(CORR_BUILD)/xeng_corr_final_floorplan.log
$(CORR_FINAL)/6_final.gds: $(CORR_FINAL)/5_route.odb
	cd $(CORR_FINAL) && rm -f 6_*
	rm -f $(CORR_FINAL_LOGS)/6_*
	$(CORR_FINAL_ORFS) -o $(CORR_FINAL)/5_route.odb -o $(CORR_FINAL)/5_route.sdc $@

$(CORR_BUILD)/xeng_corr_final_floorplan.log: $(CORR_FINAL)/6_final.gds \
        $(call content,corr-final-check,flow/xeng_corr/check_floorplan.tcl)
	$(MAKE) --no-print-directory corr-final-check

# The final check alone, on the final database as it stands; it never
# starts the flow
corr-final-check:
	$(call corr_floorplan,$(CORR_FINAL)/6_final.odb,floorplan_6_final,0)
	cp $(CORR_LOGS)/floorplan_6_final.log $(CORR_BUILD)/xeng_corr_final_floorplan.log

# Routed timing with the extracted parasitics, one corner and mode a session
corr-timing: $(CORR_BUILD)/xeng_corr_routed_timing.rpt
$(CORR_BUILD)/xeng_corr_routed_timing.rpt: $(CORR_FINAL)/6_final.gds \
        $(call content,corr-timing,flow/xeng_corr/corner_timing.tcl $(wildcard constraints/xeng_corr/*.sdc))
	rm -f $@.tmp
	for mode in func shift; do \
	    for corner in ss ff; do \
	        $(CORR_FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/xeng_corr/corner_timing.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$$corner \
	            TIMING_CORNER=$$corner TIMING_SDC=$(CURDIR)/constraints/xeng_corr/$$mode.sdc > /dev/null || exit 1; \
	        sed -n '/^timing: /,$$p' $(CORR_FINAL_LOGS)/timing_$${mode}_$$corner.log >> $@.tmp; \
	    done; \
	done
	mv $@.tmp $@
	grep -A2 "^timing: \|^worst slack\|^tns" $@

# Clock arrival at every register of the final partition against release
# 1.3's (built by make release-1.3), register by register, at SS, TT and FF,
# each with the flow's own parasitics (checks/clock_compare.py)
CORR_CLOCK_COMPARE := $(CORR_BUILD)/clock-compare
RELEASE_13_CORR    := $(CURDIR)/build/release-1.3/build/corr-flow/results/asap7/xeng_corr/base

.PHONY: corr-clock-compare
corr-clock-compare: $(CORR_FINAL)/6_final.gds flow/xeng_corr/clock_arrivals.tcl checks/clock_compare.py
	test -s $(RELEASE_13_CORR)/6_final.odb || { echo "clock compare: no release 1.3 layout; make release-1.3 first"; exit 1; }
	mkdir -p $(CORR_CLOCK_COMPARE)
	for corner in ss tt ff; do \
	    for layout in release13:$(RELEASE_13_CORR) final:$(CORR_FINAL); do \
	        $(CORR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/xeng_corr/clock_arrivals.tcl RUN_LOG_NAME_STEM=clock_$${layout%%:*}_$$corner \
	            CLOCK_CORNER=$$corner CLOCK_DATABASE=$${layout#*:}/6_final.odb CLOCK_SPEF=$${layout#*:}/6_final.spef \
	            CLOCK_ARRIVALS=$(CORR_CLOCK_COMPARE)/$${layout%%:*}_$$corner.txt > /dev/null || exit 1; \
	    done; \
	done
	$(PYTHON) checks/clock_compare.py $(CORR_CLOCK_COMPARE) > $(CORR_CLOCK_COMPARE)/compare.txt; \
	    status=$$?; grep "summary clk\|largest\|FAIL\|clock compare" $(CORR_CLOCK_COMPARE)/compare.txt; exit $$status

# Abstract for the top: one LEF, and Liberty at SS, TT and FF, each corner
# in a session of its own. The views are written under a stamp, so that the
# top reads them as plain inputs and never pulls the partition's flow.
# corr-abstract writes the views of release 1.3's layout, which the top's
# layout reads up to routing; corr-final-abstract those of the final layout
# with the spares, which the top's spare stage, its routed ECO, its final
# stage, sign-off and the hand-off read.
# $(call corr_views,ORFS,FOLDER)
corr_views = mkdir -p $(2) && rm -f $(2)/views.stamp && \
             for corner in ss tt ff; do \
                 $(1) run RUN_SCRIPT=$(CURDIR)/flow/xeng_corr/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
                     ABSTRACT_CORNER=$$corner ABSTRACT_SDC=$(CURDIR)/constraints/xeng_corr/abstract.sdc \
                     ABSTRACT_DIR=$(2) || exit 1; \
             done && touch $(2)/views.stamp

.PHONY: corr-final-abstract
corr-abstract: $(CORR_ABSTRACT)/views.stamp
$(CORR_ABSTRACT)/views.stamp: $(CORR_RESULTS)/6_final.gds \
        $(call content,corr-abstract,flow/xeng_corr/abstract.tcl $(wildcard constraints/xeng_corr/*.sdc))
	$(call corr_views,$(CORR_ORFS),$(CORR_ABSTRACT))

corr-final-abstract: $(CORR_FINAL_ABSTRACT)/views.stamp
$(CORR_FINAL_ABSTRACT)/views.stamp: $(CORR_FINAL)/6_final.gds \
        $(call content,corr-final-abstract,flow/xeng_corr/abstract.tcl $(wildcard constraints/xeng_corr/*.sdc))
	$(call corr_views,$(CORR_FINAL_ORFS),$(CORR_FINAL_ABSTRACT))

# ---------------------------------------------------------------------------
# xeng_top
# ---------------------------------------------------------------------------
TOP_BUILD     := $(CURDIR)/build/top-synth
TOP_NETLIST   := $(TOP_BUILD)/xeng_top.v
TOP_DESIGN    := $(wildcard designs/xeng_top.json)
TOP_SOURCES   := $(if $(TOP_DESIGN),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))'),$(wildcard rtl/*.sv))
TOP_VIEWS     := $(KIT_LIB)/fakeram_256x128.lib $(CURDIR)/views/serdes_x4_ss.lib

# The partition's abstract is read where it exists, and its content is a
# prerequisite, but not its rule, which would start the partition's flow from
# a top target.
TOP_ABSTRACT  := $(wildcard $(CURDIR)/build/corr-flow/abstract/xeng_corr_ss.lib)

.PHONY: top-synth

# Synthesis at SS with the partitions as hardened blocks
top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): $(call content,top-synth,$(TOP_DESIGN) $(TOP_SOURCES) $(wildcard constraints/xeng_top/*.sdc) \
                    $(TOP_VIEWS) $(TOP_ABSTRACT) tools/synth.tcl)
	mkdir -p $(@D)
	$(call synthesize,xeng_top,$@,constraints/xeng_top/func.sdc,$(TOP_BUILD)/xeng_top_synth.txt,$(TOP_SOURCES),$(TOP_VIEWS) $(TOP_ABSTRACT),rst_n presetn,xeng_corr)
	tail -6 $(TOP_BUILD)/xeng_top_synth.txt

# Picture of the routed partition, drawn by the open GUI without a display.
# $(call corr_image,PNG)
CORR_IMAGE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
corr_image       = cd $(CORR_BUILD) && QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(CORR_IMAGE_LEFS)" \
                   IMAGE_DEF=$(CORR_FINAL)/6_final.def IMAGE_FILE=$(1) IMAGE_SPARES=1 IMAGE_SPARE_MARGIN=1.5 \
                   timeout 600 openroad -gui $(CURDIR)/flow/xeng_corr/image.tcl > $(CORR_BUILD)/image.log 2>&1

.PHONY: corr-image rebuilt-corr-image
corr-image: doc/images/xeng_corr_routed.png
doc/images/xeng_corr_routed.png: $(CORR_FINAL)/6_final.def $(call content,corr-image,flow/xeng_corr/image.tcl)
	mkdir -p $(@D)
	$(call corr_image,$(CURDIR)/$@)

# The same picture under build/rebuilt, from the final DEF as it stands
rebuilt-corr-image:
	mkdir -p $(REBUILT)/images
	$(call corr_image,$(REBUILT)/images/xeng_corr_routed.png)

# ---------------------------------------------------------------------------
# xeng_corr: macro arrangements compared at placement
# ---------------------------------------------------------------------------
# Each arrangement of the two middle macros (flow/xeng_corr/macros.tcl) is
# placed and repaired as a flow variant of its own name, in a build folder
# of its own, and its figures at placement (flow/xeng_corr/compare_place.tcl)
# are written beside it; then the same after the clock tree and timing
# repair, to see what the repair makes of each. The build is the main
# flow's, with only the arrangement changed. At global route the timing
# reads the routes' parasitics.
CORR_ARRANGEMENTS := outward stacked
CORR_COMPARE      := $(CURDIR)/build/corr-compare
corr_variant       = $(CORR_COMPARE)/results/asap7/xeng_corr/$(1)
CORR_COMPARE_ORFS  = cd $(CORR_COMPARE) && $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/xeng_corr/config.mk \
                     WORK_HOME=$(CORR_COMPARE) DONT_USE_CELLS="$(CORR_DONT_USE)" SYNTH_NETLIST_FILES=$(CORR_NETLIST)
CORR_COMPARE_SCRIPT = flow/xeng_corr/compare_place.tcl

.PHONY: corr-compare corr-compare-cts corr-compare-grt
.SECONDARY: $(foreach arrangement,$(CORR_ARRANGEMENTS),$(call corr_variant,$(arrangement))/3_place.odb \
                $(call corr_variant,$(arrangement))/4_cts.odb $(call corr_variant,$(arrangement))/5_1_grt.odb)
corr-compare: $(foreach arrangement,$(CORR_ARRANGEMENTS),$(CORR_COMPARE)/place_$(arrangement).txt)
corr-compare-cts: $(foreach arrangement,$(CORR_ARRANGEMENTS),$(CORR_COMPARE)/cts_$(arrangement).txt)
corr-compare-grt: $(foreach arrangement,$(CORR_ARRANGEMENTS),$(CORR_COMPARE)/grt_$(arrangement).txt)

$(CORR_COMPARE)/results/asap7/xeng_corr/%/3_place.odb: $(CORR_NETLIST) $(call content,corr-compare-layout,$(CORR_LAYOUT))
	rm -rf $(call corr_variant,$*) $(CORR_COMPARE)/logs/asap7/xeng_corr/$* $(CORR_COMPARE)/objects/asap7/xeng_corr/$* \
	    $(CORR_COMPARE)/reports/asap7/xeng_corr/$*
	mkdir -p $(call corr_variant,$*)
	cp $(CORR_NETLIST) $(call corr_variant,$*)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/xeng_corr/layout.sdc" > $(call corr_variant,$*)/1_2_yosys.sdc
	$(CORR_COMPARE_ORFS) FLOW_VARIANT=$* CORR_MACRO_ARRANGEMENT=$* \
	    -o $(call corr_variant,$*)/1_2_yosys.v -o $(call corr_variant,$*)/1_2_yosys.sdc $@

$(CORR_COMPARE)/results/asap7/xeng_corr/%/4_cts.odb: $(CORR_COMPARE)/results/asap7/xeng_corr/%/3_place.odb \
        $(call content,corr-compare-clock,$(CORR_CLOCK))
	cd $(call corr_variant,$*) && rm -f 4_* 5_* 6_*
	$(CORR_COMPARE_ORFS) FLOW_VARIANT=$* CORR_MACRO_ARRANGEMENT=$* \
	    $(foreach file,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.sdc 3_place.odb,-o $(call corr_variant,$*)/$(file)) \
	    $(call corr_variant,$*)/3_place.sdc $@

$(CORR_COMPARE)/results/asap7/xeng_corr/%/5_1_grt.odb: $(CORR_COMPARE)/results/asap7/xeng_corr/%/4_cts.odb \
        $(call content,corr-compare-route,$(CORR_ROUTE))
	cd $(call corr_variant,$*) && rm -f 5_* 6_*
	$(CORR_COMPARE_ORFS) FLOW_VARIANT=$* CORR_MACRO_ARRANGEMENT=$* \
	    $(foreach file,1_2_yosys.v 1_2_yosys.sdc 4_cts.odb 4_cts.sdc,-o $(call corr_variant,$*)/$(file)) $@

# $(call corr_compare,ARRANGEMENT,STAGE,FIGURES[,PROPAGATED])
corr_compare = $(CORR_COMPARE_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/$(CORR_COMPARE_SCRIPT) RUN_LOG_NAME_STEM=compare_$(2) \
                   COMPARE_PROPAGATED=$(if $(4),1,0) \
                   COMPARE_DATABASE=$(call corr_variant,$(1))/$(2).odb COMPARE_DEF=$(CORR_COMPARE)/$(1)_$(2).def COMPARE_SDC=$(CURDIR)/constraints/xeng_corr/layout.sdc \
                   COMPARE_CONGESTION=$(CORR_COMPARE)/$(1)_$(2)_congestion.rpt > /dev/null && \
               grep "^compare: \|^Layer  \|^M[1-9]  \|^Total  " $(CORR_COMPARE)/logs/asap7/xeng_corr/$(1)/compare_$(2).log > $(3).tmp && \
               mv $(3).tmp $(3) && cat $(3)

CORR_COMPARE_STAMP := $(call content,corr-compare,$(CORR_COMPARE_SCRIPT))

$(CORR_COMPARE)/place_%.txt: $(CORR_COMPARE)/results/asap7/xeng_corr/%/3_place.odb $(CORR_COMPARE_STAMP)
	$(call corr_compare,$*,3_place,$@)

$(CORR_COMPARE)/cts_%.txt: $(CORR_COMPARE)/results/asap7/xeng_corr/%/4_cts.odb $(CORR_COMPARE_STAMP)
	$(call corr_compare,$*,4_cts,$@,1)

$(CORR_COMPARE)/grt_%.txt: $(CORR_COMPARE)/results/asap7/xeng_corr/%/5_1_grt.odb $(CORR_COMPARE_STAMP)
	$(call corr_compare,$*,5_1_grt,$@,1)

# Pictures of the placed arrangements with global routing's congestion map,
# drawn by the open GUI without a display
.PHONY: corr-compare-images
corr-compare-images: $(foreach arrangement,$(CORR_ARRANGEMENTS),$(CORR_COMPARE)/$(arrangement)_3_place.png)

$(CORR_COMPARE)/%_3_place.png: $(CORR_COMPARE)/place_%.txt flow/xeng_corr/compare_image.tcl
	cd $(CORR_COMPARE) && QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(CORR_IMAGE_LEFS)" IMAGE_DEF=$(CORR_COMPARE)/$*_3_place.def \
	    IMAGE_FILE=$@ timeout 600 openroad -gui $(CURDIR)/flow/xeng_corr/compare_image.tcl > $(CORR_COMPARE)/image_$*.log 2>&1
