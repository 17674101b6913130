# ---------------------------------------------------------------------------
# Makefile: build, test and sign-off targets of Kasai-XENG
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       ?= build
PYTHON      ?= python3

.PHONY: all ci model-test cases bench function top-early-netlist signoff clean

all: ci

# Content stamps. A stage depends on the stamp of its own sources, scripts
# and settings, which is rewritten only when their bytes or their list
# change, so that a file touched or generated again with the same contents
# reruns nothing. Paths inside the checkout are hashed relative to it, so a
# copy of the checkout and its build reruns nothing either. $(call
# content,NAME,FILES) defines the stamp's rule and gives its path. A missing
# file fails the stamp.
STAMPS := $(CURDIR)/$(BUILD)/stamps

.PHONY: FORCE
FORCE:

define content_rule
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@cd $(CURDIR) && sha256sum $(patsubst $(CURDIR)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "content: $(1) changed"; fi
endef
content = $(eval $(call content_rule,$(1),$(2)))$(STAMPS)/$(1).sha256

# Tool bindings and per-level flow targets
-include tools/tools.mk
-include flow/flow.mk
-include flow/xeng_top/top.mk
-include release/release.mk
-include checks/checks.mk

# Reference model
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py

# Fresh copies of the committed generated files, for the sign-off's rebuilt
# check: the PHY views and the test cases here, and each level's picture
# from its final DEF (rebuilt-corr-image, rebuilt-top-image)
REBUILT := $(CURDIR)/$(BUILD)/rebuilt

.PHONY: rebuilt-views
rebuilt-views:
	rm -rf $(REBUILT)/views $(REBUILT)/cases
	$(PYTHON) views/make_views.py --out $(REBUILT)/views
	$(PYTHON) model/gen_cases.py --out $(REBUILT)/cases

# Function checks on both levels
# The goals include the outline's die area, which only a layout gives, so
# they are judged in make signoff; the bench still measures the throughput.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run signoff/xeng_corr.toml --only lock,design,bench
	signoff run signoff/xeng_top.toml --only lock,design,bench

# One run of the testbench in the four-state simulator, with the plusargs of
# one entry of the bench's runs, at a core period in ns:
# make bench-sim BENCH_RUN=+test=station BENCH_PERIOD=0.941
BENCH_RUN     ?= +test=workload +seed=1
BENCH_PERIOD  ?= 0.833
BENCH_TB      ?= tb/xeng_tb.sv
BENCH_CELLS    = $(CHECKS_BUILD)/cells/INVBUF_R.v $(CHECKS_BUILD)/cells/SEQ_R.v
BENCH_SOURCES  = tb/xeng_phy_pkg.sv sim/serdes_x4.sv sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv \
                 tb/xeng_ref_pkg.sv $(filter-out rtl/serdes_x4.sv,$(TOP_SOURCES)) $(BENCH_TB)

.PHONY: bench-sim
bench-sim: $(CHECKS_BUILD)/cells/models.stamp
	$(call simulate_bench,xeng_tb,$(BENCH_CELLS),$(BENCH_SOURCES),$(BENCH_RUN) +period_ns=$(BENCH_PERIOD))

# Every run of the top's bench at the shortest, the two graded and the
# longest core period that the bench supports. bench-periods-bad makes the
# STATION goal unreachable and must see the check fail.
BENCH_PERIODS ?= 0.80 0.833 0.941 1.00

.PHONY: bench-periods bench-periods-bad
bench-periods: $(CHECKS_BUILD)/cells/models.stamp
	$(PYTHON) checks/bench_periods.py --periods $(BENCH_PERIODS) --out $(BUILD)/bench-periods --jobs 4

bench-periods-bad: $(CHECKS_BUILD)/cells/models.stamp
	mkdir -p $(BUILD)/bench-periods-bad
	sed 's/reached.exists(-1)/reached.exists(-99)/g' tb/xeng_tb.sv > $(BUILD)/bench-periods-bad/xeng_tb.sv
	! $(PYTHON) checks/bench_periods.py --periods 0.833 --only station --bench $(BUILD)/bench-periods-bad/xeng_tb.sv \
	    --out $(BUILD)/bench-periods-bad

function:
	signoff run signoff/xeng_corr.toml --only $(FUNCTION_CHECKS)
	signoff run signoff/xeng_top.toml --only $(FUNCTION_CHECKS)

# Constraints of the top against its synthesized netlist
top-early-netlist: $(TOP_NETLIST)
	signoff run signoff/xeng_top.toml --early $(TOP_NETLIST)

# Continuous integration: function, every run of the top's bench at the four
# core periods (and the period check seen failing on an unreachable goal),
# the partition through global placement with its hard-rule and floorplan
# checks, equivalence of that netlist, and the constraints of both levels
ci: model-test function bench-periods bench-periods-bad corr-check corr-equiv corr-early top-early-netlist

# Every level from the sources to GDS, then the sign-off command on each
# level, the project's own checks, the hand-off folder and the timing from
# the hand-off alone. Release 1.3, the start of both frozen checks, is
# built from its commit beside the two layouts. All three are finished
# before any sign-off run, because a run's faults copy the build, which must
# not change meanwhile.
# The top's sign-off follows the partition's, since its level check reads
# the partition's report. Each sign-off run is preceded by the fresh copies
# that its rebuilt check reads. Every step runs, and the target fails if any
# of them failed; the failed steps are listed in $(BUILD)/signoff-failed.
SIGNOFF_FAILED     := $(CURDIR)/$(BUILD)/signoff-failed
SIGNOFF_CORES_CORR ?= 8
SIGNOFF_CORES_TOP  ?= 14
# --record writes the run's figures to runs/signoff.csv, after a change that
# moves them
SIGNOFF_ARGS       ?=

.PHONY: signoff-run-corr signoff-run-top

signoff:
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) rebuilt-views || echo "rebuilt views" >> $(SIGNOFF_FAILED)
	{ $(MAKE) release-1.3 || echo "release 1.3" >> $(SIGNOFF_FAILED); } & \
	    $(MAKE) corr-final corr-abstract corr-final-abstract && \
	    { $(MAKE) top-final || echo "layout of xeng_top" >> $(SIGNOFF_FAILED); }; \
	    status=$$?; wait; exit $$status
	$(MAKE) signoff-run-top
	$(MAKE) checks || echo "own checks" >> $(SIGNOFF_FAILED)
	$(MAKE) handoff || echo "hand-off views" >> $(SIGNOFF_FAILED)
	$(MAKE) check-handoff || echo "hand-off timing" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

signoff-run-corr:
	$(MAKE) rebuilt-corr-image || echo "rebuilt picture of xeng_corr" >> $(SIGNOFF_FAILED)
	$(MAKE) rebuilt-spares || echo "rebuilt spare lists" >> $(SIGNOFF_FAILED)
	signoff run signoff/xeng_corr.toml -j $(SIGNOFF_CORES_CORR) $(SIGNOFF_ARGS) || echo "sign-off of xeng_corr" >> $(SIGNOFF_FAILED)

signoff-run-top: signoff-run-corr top-final
	$(MAKE) rebuilt-top-image || echo "rebuilt picture of xeng_top" >> $(SIGNOFF_FAILED)
	signoff run signoff/xeng_top.toml -j $(SIGNOFF_CORES_TOP) $(SIGNOFF_ARGS) || echo "sign-off of xeng_top" >> $(SIGNOFF_FAILED)

# Spare lists and removed fillers of both levels, generated by the spare
# stage (flow/spare_cells.tcl) and the top's routed ECO, and committed under
# doc/spares (spare-lists); rebuilt-spares writes the same files under
# build/rebuilt for sign-off's rebuilt check
SPARE_LIST_CORR := $(CORR_RESULTS)/5_5_spare.csv
SPARE_LIST_TOP  := $(TOP_FLOW_RESULTS)/5_5_spare.csv
# $(call spare_files,FOLDER)
spare_files = mkdir -p $(1) && \
              cp $(SPARE_LIST_CORR) $(1)/xeng_corr_spares.csv && \
              cp $(SPARE_LIST_TOP) $(1)/xeng_top_spares.csv && \
              { echo "\# Fillers removed for the spares and their scan-input hold buffers, by the spare stage"; \
                sort $(CORR_RESULTS)/5_5_spare.removed_fillers | grep .; } > $(1)/xeng_corr_removed_fillers.txt && \
              { echo "\# Fillers removed for the spares, by the spare stage, and for scan-input hold buffers, by the routed ECO"; \
                sort $(TOP_FLOW_RESULTS)/5_5_spare.removed_fillers $(TOP_FLOW_RESULTS)/5_4_eco.removed_fillers | grep .; } \
                > $(1)/xeng_top_removed_fillers.txt

.PHONY: spare-lists rebuilt-spares
spare-lists:
	$(call spare_files,doc/spares)

rebuilt-spares:
	$(call spare_files,$(REBUILT)/spares)

# Hand-off views of both levels, gathered in one folder: GDS, LEF, Liberty at
# SS, TT and FF, final netlist, the signed-off SPEF, the resolved constraints
# of each mode and corner, the partition's port budgets, and the macro and
# PHY views that timing reads
HANDOFF         := $(CURDIR)/$(BUILD)/handoff
HANDOFF_LOGS    := $(CURDIR)/$(BUILD)/handoff-logs
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS    = $(CORR_VIEWS) $(BANK_LIB) $(foreach corner,$(HANDOFF_CORNERS),$(call phy_lib,$(corner))) \
                   $(CURDIR)/views/serdes_x4.lef

# Parasitics as signed off
# Sign-off extracts each level afresh and times it on that file, not on the
# flow's SPEF, so the hand-off carries sign-off's, and the constraints are
# resolved on it too. Sign-off writes one file per corner, and the hand-off
# stops if they differ, since it carries one SPEF for each level.
handoff_parasitics = $(CURDIR)/$(BUILD)/signoff/$(1)/parasitics
handoff_spef       = $(call handoff_parasitics,$(1))/SS.spef

define handoff_parasitics_check
	for corner in SS TT FF; do \
	    test -s $(call handoff_parasitics,$(1))/$$corner.spef || \
	        { echo "handoff: no $(call handoff_parasitics,$(1))/$$corner.spef; run sign-off of $(1) first"; exit 1; }; \
	    cmp -s $(call handoff_spef,$(1)) $(call handoff_parasitics,$(1))/$$corner.spef || \
	        { echo "handoff: sign-off's $$corner.spef of $(1) differs from SS.spef"; exit 1; }; \
	done

endef

# The constraints of one level, mode and corner, resolved against the final
# database and written as plain SDC, one session each, with the level's LEFs
handoff_lefs = $(if $(filter xeng_top,$(1)),$(TOP_FLOW_LEFS),$(CORR_IMAGE_LEFS))

# $(call handoff_sdc,LEVEL,RESULTS,LIBRARIES,MODE,CORNER)
define handoff_sdc
	env HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(3)" HANDOFF_NETLIST=$(2)/6_final.v HANDOFF_TOP=$(1) \
	    HANDOFF_SPEF=$(call handoff_spef,$(1)) \
	    HANDOFF_SDC=$(CURDIR)/constraints/$(1)/$(4).sdc HANDOFF_OUTPUT=$(HANDOFF)/$(1)/sdc/$(1)_$(4)_$(5).sdc \
	    $(call sdc_resolve_script,$(CURDIR)/flow/handoff_sdc.tcl) > $(HANDOFF_LOGS)/$(1)_$(4)_$(5).log 2>&1 || \
	    { grep -h "^handoff sdc\|^Error" $(HANDOFF_LOGS)/$(1)_$(4)_$(5).log; exit 1; }
	grep -h "^handoff sdc" $(HANDOFF_LOGS)/$(1)_$(4)_$(5).log

endef

.PHONY: handoff
handoff: corr-final-abstract top-abstract
	$(call handoff_parasitics_check,xeng_corr)
	$(call handoff_parasitics_check,xeng_top)
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF)/xeng_corr/sdc $(HANDOFF)/xeng_top/sdc $(HANDOFF)/views $(HANDOFF_LOGS)
	cp $(CORR_FINAL)/6_final.gds $(HANDOFF)/xeng_corr/xeng_corr.gds
	cp $(CORR_FINAL)/6_final.v $(HANDOFF)/xeng_corr/xeng_corr.v
	cp $(call handoff_spef,xeng_corr) $(HANDOFF)/xeng_corr/xeng_corr.spef
	cp $(CORR_FINAL_ABSTRACT)/xeng_corr.lef $(CORR_FINAL_ABSTRACT)/xeng_corr_*.lib $(HANDOFF)/xeng_corr/
	cp $(SPARE_LIST_CORR) $(HANDOFF)/xeng_corr/xeng_corr_spares.csv
	cp $(SPARE_LIST_TOP) $(HANDOFF)/xeng_top/xeng_top_spares.csv
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(HANDOFF)/xeng_top/xeng_top.gds
	cp $(TOP_FINAL_RESULTS)/6_final.v $(HANDOFF)/xeng_top/xeng_top.v
	cp $(call handoff_spef,xeng_top) $(HANDOFF)/xeng_top/xeng_top.spef
	cp $(TOP_VIEWS_DIR)/xeng_top.lef $(TOP_VIEWS_DIR)/xeng_top_*.lib $(HANDOFF)/xeng_top/
	cp $(HANDOFF_VIEWS) $(HANDOFF)/views/
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_sdc,xeng_corr,$(CORR_FINAL),$(call cell_libs,$(corner)) $(call corr_view_libs,$(corner)),$(mode),$(corner))\
	    $(call handoff_sdc,xeng_top,$(TOP_FINAL_RESULTS),$(call cell_libs,$(corner)) $(call top_view_libs,$(corner)),$(mode),$(corner))))
	$(PYTHON) flow/handoff_budgets.py $(HANDOFF)/xeng_corr/sdc --level xeng_corr --modes $(HANDOFF_MODES) \
	    --corners $(HANDOFF_CORNERS) --output $(HANDOFF)/xeng_corr/xeng_corr_budgets.rst
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	ls -lR $(HANDOFF) | grep -c "^-"

clean:
	rm -rf $(BUILD)/*
