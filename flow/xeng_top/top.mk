# ---------------------------------------------------------------------------
# top.mk: layout targets of the xeng_top level
# ---------------------------------------------------------------------------
# The netlist (TOP_NETLIST) comes from top-synth, and the partition's
# abstract from its own flow.

TOP_FLOW_BUILD    := $(CURDIR)/build/top-flow
TOP_FLOW_RESULTS  := $(TOP_FLOW_BUILD)/results/asap7/xeng_top/base
TOP_FLOW_DEF      := $(TOP_FLOW_BUILD)/xeng_top_placed.def
TOP_FLOW_CLOCK    := flow/xeng_top/clock.tcl flow/xeng_top/clock_post.tcl flow/xeng_top/scan_margin.tcl
TOP_FLOW_ECO      := flow/xeng_top/routed_eco.tcl flow/shift_hold.tcl flow/free_sites.tcl
TOP_FLOW_ROUTE    := flow/xeng_top/route.mk flow/xeng_top/route_layers.tcl
TOP_FLOW_REPORTS  := flow/xeng_top/clock_report.tcl flow/xeng_top/corner_timing.tcl flow/xeng_top/image.tcl \
                     flow/xeng_top/check_floorplan.tcl flow/xeng_top/abstract.tcl
TOP_FLOW_LAYOUT   := $(filter-out $(TOP_FLOW_CLOCK) $(TOP_FLOW_ROUTE) $(TOP_FLOW_REPORTS) $(TOP_FLOW_ECO) flow/xeng_top/spares.tcl,$(wildcard flow/xeng_top/*.tcl)) \
                     flow/xeng_top/config.mk flow/scan_swap.tcl flow/scan_stitch.tcl $(wildcard constraints/xeng_top/*.sdc)
TOP_CORR_ABSTRACT ?= $(CURDIR)/build/corr-flow/abstract
TOP_PHY_LEF       ?= $(CURDIR)/views/serdes_x4.lef
# The layout up to routing reads the partition's views of release 1.3's
# layout (corr-abstract), so that the routed top stays release 1.3's. The
# spare stage, the routed ECO, the final stage, the reports, sign-off and
# the hand-off read the views and GDS of the final partition, with its
# spares (corr-final-abstract).
TOP_FINAL_CORR_ABSTRACT ?= $(CORR_FINAL_ABSTRACT)
# $(call top_orfs,PARTITION_VIEWS,PARTITION_GDS)
top_orfs           = cd $(TOP_FLOW_BUILD) && $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/xeng_top/config.mk \
                     WORK_HOME=$(TOP_FLOW_BUILD) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
                     CORR_ABSTRACT=$(1) CORR_GDS=$(2) PHY_LEF=$(TOP_PHY_LEF)
TOP_FLOW_ORFS      = $(call top_orfs,$(TOP_CORR_ABSTRACT),$(CORR_RESULTS)/6_final.gds)
TOP_SPARE_ORFS     = $(call top_orfs,$(TOP_FINAL_CORR_ABSTRACT),$(CORR_FINAL)/6_final.gds)
TOP_FLOW_SKIP      = -o $(TOP_FLOW_RESULTS)/1_2_yosys.v -o $(TOP_FLOW_RESULTS)/1_2_yosys.sdc
TOP_FLOW_LOGS     := $(TOP_FLOW_BUILD)/logs/asap7/xeng_top/base
# Final results, from the flow's variant eco: the routed top after the
# spare stage (top-spare) and the routed ECO (top-eco)
TOP_FINAL_RESULTS := $(TOP_FLOW_BUILD)/results/asap7/xeng_top/eco
TOP_FINAL_LOGS    := $(TOP_FLOW_BUILD)/logs/asap7/xeng_top/eco
TOP_FINAL_ORFS     = $(TOP_SPARE_ORFS) FLOW_VARIANT=eco
# The partition's views and GDS as the top's layout reads them up to
# routing, and as the later stages read them
TOP_CORR_FILES     = $(wildcard $(TOP_CORR_ABSTRACT)/xeng_corr.lef $(TOP_CORR_ABSTRACT)/xeng_corr_*.lib \
                     $(CORR_RESULTS)/6_final.gds)
TOP_FINAL_CORR_FILES = $(wildcard $(TOP_FINAL_CORR_ABSTRACT)/xeng_corr.lef $(TOP_FINAL_CORR_ABSTRACT)/xeng_corr_*.lib \
                       $(CORR_FINAL)/6_final.gds)
# Input files of a stage, given to the flow as old (-o)
top_from           = $(foreach file,$(1),-o $(TOP_FLOW_RESULTS)/$(file))

.PHONY: top-floorplan top-place top-cts top-cts-timing top-clock top-check top-check-bad top-early top-grt top-route \
        top-eco top-base-final top-final top-timing top-image

# Floorplan, macros, keep-out, grid and bumps. The netlist is put in place
# of the flow's own synthesis, which -o skips.
top-floorplan: $(TOP_FLOW_RESULTS)/2_floorplan.odb
$(TOP_FLOW_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) \
        $(call content,top-layout,$(TOP_FLOW_LAYOUT) $(TOP_PHY_LEF) $(filter-out %.gds,$(TOP_CORR_FILES)))
	rm -rf $(TOP_FLOW_BUILD)/results $(TOP_FLOW_BUILD)/logs $(TOP_FLOW_BUILD)/objects $(TOP_FLOW_BUILD)/reports
	mkdir -p $(TOP_FLOW_RESULTS)
	cp $(TOP_NETLIST) $(TOP_FLOW_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/xeng_top/layout.sdc" > $(TOP_FLOW_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW_ORFS) $(TOP_FLOW_SKIP) $@ $(TOP_FLOW_RESULTS)/2_floorplan.sdc

# Global and detailed placement
top-place: $(TOP_FLOW_RESULTS)/3_place.odb
$(TOP_FLOW_RESULTS)/3_place.odb: $(TOP_FLOW_RESULTS)/2_floorplan.odb
	cd $(TOP_FLOW_RESULTS) && rm -f 3_* 4_* 5_* 6_*
	$(TOP_FLOW_ORFS) $(TOP_FLOW_SKIP) $(call top_from,2_floorplan.odb 2_floorplan.sdc) $@ $(TOP_FLOW_RESULTS)/3_place.sdc

# Each later stage starts again from the database of the stage before it
# when that database or the stage's own settings change: the stage's
# results and every later one are removed, and the flow, given its input
# files as old (-o), rebuilds only the stage. Each stage also asks for the
# constraints file that the next one reads.

# Clock tree, with the banks, partitions and PHY hung on it afterwards, and
# repair against the constraints read again with the tree built
top-cts: $(TOP_FLOW_RESULTS)/4_cts.odb
$(TOP_FLOW_RESULTS)/4_cts.odb: $(TOP_FLOW_RESULTS)/3_place.odb $(call content,top-clock,$(TOP_FLOW_CLOCK))
	cd $(TOP_FLOW_RESULTS) && rm -f 4_* 5_* 6_*
	$(TOP_FLOW_ORFS) $(TOP_FLOW_SKIP) $(call top_from,3_place.odb 3_place.sdc) $@ $(TOP_FLOW_RESULTS)/4_cts.sdc

# Insertion, skew and PHY lead of a database at SS, TT and FF, one corner a
# session: the tree after repair, or the final database with its parasitics
TOP_CLOCK_DATABASE ?= $(TOP_FLOW_RESULTS)/4_cts.odb
TOP_CLOCK_SPEF     ?=
TOP_CLOCK_REPORT   ?= $(TOP_FLOW_BUILD)/xeng_top_clock.rpt
top-clock: $(TOP_CLOCK_DATABASE) flow/xeng_top/clock_report.tcl
	rm -f $(TOP_CLOCK_REPORT)
	for corner in ss tt ff; do \
	    $(TOP_FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/xeng_top/clock_report.tcl RUN_LOG_NAME_STEM=clock_$$corner \
	        CLOCK_CORNER=$$corner CLOCK_DATABASE=$(TOP_CLOCK_DATABASE) CLOCK_SPEF=$(TOP_CLOCK_SPEF) > /dev/null || exit 1; \
	    grep "^clock: " $(TOP_FLOW_LOGS)/clock_$$corner.log >> $(TOP_CLOCK_REPORT); \
	done
	cat $(TOP_CLOCK_REPORT)

# Clock arrival at every register of the final top against release 1.3's
# final layout (built by make release-1.3), register by register, at SS, TT
# and FF, each layout with the flow's own parasitics and the partition views
# it was laid out with; the PHY-facing and tu_sync capture registers are
# listed one by one (checks/clock_compare.py).
TOP_CLOCK_COMPARE := $(TOP_FLOW_BUILD)/clock-compare
RELEASE_13_TOP    := $(CURDIR)/build/release-1.3/build/top-flow/results/asap7/xeng_top/eco

.PHONY: top-clock-compare
top-clock-compare: $(TOP_FINAL_RESULTS)/6_final.gds flow/xeng_top/clock_report.tcl checks/clock_compare.py
	test -s $(RELEASE_13_TOP)/6_final.odb || { echo "clock compare: no release 1.3 layout; make release-1.3 first"; exit 1; }
	mkdir -p $(TOP_CLOCK_COMPARE)
	for corner in ss tt ff; do \
	    $(TOP_FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/xeng_top/clock_report.tcl RUN_LOG_NAME_STEM=clock_release13_$$corner \
	        CLOCK_CORNER=$$corner CLOCK_DATABASE=$(RELEASE_13_TOP)/6_final.odb CLOCK_SPEF=$(RELEASE_13_TOP)/6_final.spef \
	        CLOCK_ARRIVALS=$(TOP_CLOCK_COMPARE)/release13_$$corner.txt > /dev/null || exit 1; \
	    $(TOP_SPARE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/xeng_top/clock_report.tcl RUN_LOG_NAME_STEM=clock_final_$$corner \
	        CLOCK_CORNER=$$corner CLOCK_DATABASE=$(TOP_FINAL_RESULTS)/6_final.odb CLOCK_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef \
	        CLOCK_ARRIVALS=$(TOP_CLOCK_COMPARE)/final_$$corner.txt > /dev/null || exit 1; \
	    grep -h "^clock: " $(TOP_FLOW_LOGS)/clock_release13_$$corner.log $(TOP_FLOW_LOGS)/clock_final_$$corner.log; \
	done
	$(PYTHON) checks/clock_compare.py $(TOP_CLOCK_COMPARE) > $(TOP_CLOCK_COMPARE)/compare.txt; \
	    status=$$?; grep "summary\|FAIL\|clock compare" $(TOP_CLOCK_COMPARE)/compare.txt; exit $$status

# Timing of the tree after repair at SS and FF, with placement parasitics,
# one corner a session
top-cts-timing: $(TOP_FLOW_RESULTS)/4_cts.odb flow/xeng_top/corner_timing.tcl
	rm -f $(TOP_FLOW_BUILD)/xeng_top_cts_timing.rpt
	for corner in ss ff; do \
	    $(TOP_FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/xeng_top/corner_timing.tcl RUN_LOG_NAME_STEM=cts_timing_$$corner \
	        TIMING_CORNER=$$corner TIMING_STAGE=4_cts TIMING_SDC=$(CURDIR)/constraints/xeng_top/func.sdc > /dev/null || exit 1; \
	    sed -n '/^timing: /,$$p' $(TOP_FLOW_LOGS)/cts_timing_$$corner.log >> $(TOP_FLOW_BUILD)/xeng_top_cts_timing.rpt; \
	done
	grep -A2 "^timing: \|^worst slack\|^tns" $(TOP_FLOW_BUILD)/xeng_top_cts_timing.rpt

# Global route, which stops on overflow, then detailed route and filler
# cells. Detailed routing may take THREADS=8 when nothing else runs.
top-grt: $(TOP_FLOW_RESULTS)/5_1_grt.odb
$(TOP_FLOW_RESULTS)/5_1_grt.odb: $(TOP_FLOW_RESULTS)/4_cts.odb $(call content,top-route,$(TOP_FLOW_ROUTE))
	cd $(TOP_FLOW_RESULTS) && rm -f 5_* 6_*
	$(TOP_FLOW_ORFS) $(TOP_FLOW_SKIP) $(call top_from,4_cts.odb 4_cts.sdc) $@

top-route: $(TOP_FLOW_RESULTS)/5_route.odb
$(TOP_FLOW_RESULTS)/5_route.odb: $(TOP_FLOW_RESULTS)/5_1_grt.odb
	cd $(TOP_FLOW_RESULTS) && rm -f 5_2_* 5_3_* 5_route.* 6_*
	$(TOP_FLOW_ORFS) $(TOP_FLOW_SKIP) $(call top_from,5_1_grt.odb 5_1_grt.sdc) $@ $(TOP_FLOW_RESULTS)/5_route.sdc

# Spare stage (flow/spare_cells.tcl): spare clusters by region on the routed
# top, every cell of release 1.3 kept where it is, and the new nets routed.
# Its scan-input hold pass is the routed ECO's, which comes next.
TOP_SPARE := flow/spare_cells.tcl flow/free_sites.tcl flow/shift_hold.tcl flow/xeng_top/spares.tcl

.PHONY: top-spare top-spare-bad
top-spare: $(TOP_FLOW_RESULTS)/5_5_spare.odb
$(TOP_FLOW_RESULTS)/5_5_spare.odb: $(TOP_FLOW_RESULTS)/5_route.odb \
        $(call content,top-spare,$(TOP_SPARE) $(filter-out %.gds,$(TOP_FINAL_CORR_FILES)))
	rm -f $(TOP_FLOW_RESULTS)/5_5_spare.* $(TOP_FLOW_RESULTS)/5_4_*
	rm -rf $(TOP_FINAL_RESULTS) $(TOP_FINAL_LOGS)
	$(call spare_stage,$(TOP_SPARE_ORFS),$(TOP_FLOW_LOGS),flow/xeng_top/spares.tcl,$(TOP_FLOW_LOGS)/3_3_place_gp.log,0)

# The stage with its first spare flop put on a gated leaf must fail its
# clock trace check. It writes no result of the flow.
top-spare-bad: $(TOP_FLOW_RESULTS)/5_route.odb
	mkdir -p $(TOP_FLOW_BUILD)/spare-bad
	! ($(call spare_stage,$(TOP_SPARE_ORFS) SPARE_OUTPUT=$(TOP_FLOW_BUILD)/spare-bad/5_5_spare,$(TOP_FLOW_LOGS),flow/xeng_top/spares.tcl,$(TOP_FLOW_LOGS)/3_3_place_gp.log,0,gated_leaf))
	grep "^spare clock trace: FAIL .*ICG" $(TOP_FLOW_LOGS)/5_5_spare_gated_leaf.log
	@echo "spare clock trace: a spare on a gated leaf fails, as it must"

# Routed ECO, on the spare stage's database: tu_sync's cells change
# threshold toward the middle of its window, and scan inputs under the
# routed margin at FF get hold buffers (flow/shift_hold.tcl), both on the
# flow's extraction of the routed database. The final stage starts from the
# result, which the flow keeps as its variant eco. TOP_SHIFT_MARGIN, in ps,
# replaces the script's routed margin.
top-eco: $(TOP_FINAL_RESULTS)/5_route.odb
$(TOP_FINAL_RESULTS)/5_route.odb: $(TOP_FLOW_RESULTS)/5_5_spare.odb $(call content,top-eco,$(TOP_FLOW_ECO))
	rm -rf $(TOP_FINAL_RESULTS) $(TOP_FINAL_LOGS) $(TOP_FLOW_RESULTS)/5_4_*
	$(TOP_SPARE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/xeng_top/routed_eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    $(if $(TOP_SHIFT_MARGIN),SHIFT_HOLD_MARGIN=$(TOP_SHIFT_MARGIN)) > /dev/null || \
	    { grep "^shift hold eco\|^tu_sync eco\|^Error" $(TOP_FLOW_LOGS)/5_4_eco.log; exit 1; }
	grep "^shift hold eco\|^tu_sync eco" $(TOP_FLOW_LOGS)/5_4_eco.log
	mkdir -p $(TOP_FINAL_RESULTS)
	cp $(TOP_FLOW_RESULTS)/5_4_eco.sdc $(TOP_FINAL_RESULTS)/5_route.sdc
	cp $(TOP_FLOW_RESULTS)/5_4_eco.odb $@

# Final database, DEF, netlist, parasitics and the GDS merged with the
# partition's, of the layout without the ECO (top-base-final) and with it
# (top-final), held again to the floorplan targets with the routed wires
top-base-final: $(TOP_FLOW_RESULTS)/6_final.gds
top-final: $(TOP_FLOW_BUILD)/xeng_top_final_floorplan.log
$(TOP_FLOW_RESULTS)/6_final.gds: $(TOP_FLOW_RESULTS)/5_route.odb $(call content,top-merge,$(filter %.gds,$(TOP_CORR_FILES)))
	cd $(TOP_FLOW_RESULTS) && rm -f 6_*
	rm -f $(TOP_FLOW_LOGS)/6_*
	$(TOP_FLOW_ORFS) $(TOP_FLOW_SKIP) $(call top_from,5_route.odb 5_route.sdc) $@

$(TOP_FINAL_RESULTS)/6_final.gds: $(TOP_FINAL_RESULTS)/5_route.odb \
        $(call content,top-final-merge,$(filter %.gds,$(TOP_FINAL_CORR_FILES)))
	cd $(TOP_FINAL_RESULTS) && rm -f 6_*
	rm -f $(TOP_FINAL_LOGS)/6_*
	$(TOP_FINAL_ORFS) -o $(TOP_FINAL_RESULTS)/5_route.odb -o $(TOP_FINAL_RESULTS)/5_route.sdc $@

$(TOP_FLOW_BUILD)/xeng_top_final_floorplan.log: $(TOP_FINAL_RESULTS)/6_final.gds \
        $(call content,top-final-check,flow/xeng_top/check_floorplan.tcl)
	$(MAKE) --no-print-directory top-final-check

# The final check alone, on the final database as it stands; it never
# starts the flow
.PHONY: top-final-check
top-final-check:
	$(call top_floorplan,$(TOP_FINAL_RESULTS)/6_final.odb,floorplan_6_final,0)
	cp $(TOP_FLOW_LOGS)/floorplan_6_final.log $(TOP_FLOW_BUILD)/xeng_top_final_floorplan.log

# Routed timing with the extracted parasitics, one corner and mode a session
top-timing: $(TOP_FLOW_BUILD)/xeng_top_routed_timing.rpt
$(TOP_FLOW_BUILD)/xeng_top_routed_timing.rpt: $(TOP_FINAL_RESULTS)/6_final.gds \
        $(call content,top-timing,flow/xeng_top/corner_timing.tcl $(wildcard constraints/xeng_top/*.sdc))
	rm -f $@.tmp
	for mode in func shift; do \
	    for corner in ss ff; do \
	        $(TOP_FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/xeng_top/corner_timing.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$$corner \
	            TIMING_CORNER=$$corner TIMING_SDC=$(CURDIR)/constraints/xeng_top/$$mode.sdc > /dev/null || exit 1; \
	        sed -n '/^timing: /,$$p' $(TOP_FINAL_LOGS)/timing_$${mode}_$$corner.log >> $@.tmp; \
	    done; \
	done
	mv $@.tmp $@
	grep -A2 "^timing: \|^worst slack\|^tns" $@

# Timing views of the top for the chip: one LEF, and Liberty at SS, TT and
# FF, each corner in a session of its own
TOP_VIEWS_DIR := $(TOP_FLOW_BUILD)/abstract

.PHONY: top-abstract
top-abstract: $(TOP_VIEWS_DIR)/views.stamp
$(TOP_VIEWS_DIR)/views.stamp: $(TOP_FINAL_RESULTS)/6_final.gds \
        $(call content,top-abstract,flow/xeng_top/abstract.tcl $(wildcard constraints/xeng_top/*.sdc))
	mkdir -p $(@D)
	rm -f $@
	for corner in ss tt ff; do \
	    $(TOP_FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/xeng_top/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	        ABSTRACT_CORNER=$$corner ABSTRACT_SDC=$(CURDIR)/constraints/xeng_top/abstract.sdc \
	        ABSTRACT_DIR=$(@D) > /dev/null || exit 1; \
	    grep -A1 "^worst slack" $(TOP_FINAL_LOGS)/abstract_$$corner.log; \
	done
	touch $@

# Floorplan targets of a database or DEF
# $(call top_floorplan,INPUT,LOG_STEM[,PLACED])
top_floorplan = $(TOP_FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/xeng_top/check_floorplan.tcl RUN_LOG_NAME_STEM=$(2) \
                FLOORPLAN_INPUT=$(1) $(if $(3),FLOORPLAN_PLACED=$(3))

# Hard rules of the flow, then the floorplan targets, on the placed database
top-check: $(TOP_FLOW_DEF)
$(TOP_FLOW_DEF): $(TOP_FLOW_RESULTS)/3_place.odb \
        $(call content,top-check,flow/check_stage.tcl flow/xeng_top/check_floorplan.tcl constraints/xeng_top/layout.sdc)
	$(TOP_FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_stage.tcl RUN_LOG_NAME_STEM=check_3_place \
	    CHECK_STAGE=3_place CHECK_SDC=$(CURDIR)/constraints/xeng_top/layout.sdc \
	    CHECK_DEF=$@.tmp CHECK_REPORT=$(TOP_FLOW_BUILD)/xeng_top_placed_timing.rpt
	$(call top_floorplan,$(TOP_FLOW_RESULTS)/3_place.odb,check_floorplan)
	mv $@.tmp $@

# The floorplan check must fail on a copy of the placed database with one
# port moved from the west edge to the east edge, and on one with an APB
# register moved to the east end. Sign-off plants the first fault in the
# final one.
top-check-bad: $(TOP_FLOW_RESULTS)/3_place.odb
	$(call plant,tests/faults/top_port.tcl,$<,$(TOP_FLOW_BUILD)/xeng_top_bad_port.odb)
	! ($(call top_floorplan,$(TOP_FLOW_BUILD)/xeng_top_bad_port.odb,check_bad_port))
	grep -q "^ports on west edge *FAIL" $(TOP_FLOW_LOGS)/check_bad_port.log
	$(call plant,tests/faults/top_west_end.tcl,$<,$(TOP_FLOW_BUILD)/xeng_top_bad_west.odb)
	! ($(call top_floorplan,$(TOP_FLOW_BUILD)/xeng_top_bad_west.odb,check_bad_west))
	grep -q "^west end *FAIL" $(TOP_FLOW_LOGS)/check_bad_west.log

# Constraints of both modes against the placed design
top-early: $(TOP_FLOW_DEF)
	signoff run signoff/xeng_top.toml --early $(TOP_FLOW_DEF)

# Picture of the routed top, drawn by the open GUI without a display. At
# 0.4 um a pixel it stays under 600 KB.
# $(call top_image,PNG)
TOP_FLOW_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TOP_PHY_LEF) \
                 $(TOP_FINAL_CORR_ABSTRACT)/xeng_corr.lef
top_image      = cd $(TOP_FLOW_BUILD) && QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TOP_FLOW_LEFS)" \
                 IMAGE_DEF=$(TOP_FINAL_RESULTS)/6_final.def IMAGE_RESOLUTION=0.4 IMAGE_FILE=$(1) IMAGE_SPARES=1 IMAGE_SPARE_MARGIN=3 \
                 timeout 600 openroad -gui $(CURDIR)/flow/xeng_top/image.tcl > $(TOP_FLOW_BUILD)/image.log 2>&1

.PHONY: rebuilt-top-image
top-image: doc/images/xeng_top_routed.png
doc/images/xeng_top_routed.png: $(TOP_FINAL_RESULTS)/6_final.def $(call content,top-image,flow/xeng_top/image.tcl)
	mkdir -p $(@D)
	$(call top_image,$(CURDIR)/$@)
	ls -l $@

# The same picture under build/rebuilt, from the final DEF as it stands
rebuilt-top-image:
	mkdir -p $(REBUILT)/images
	$(call top_image,$(REBUILT)/images/xeng_top_routed.png)
