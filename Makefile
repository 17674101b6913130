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
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants,goals

bench:
	signoff run signoff/xeng_corr.toml --only lock,design,bench
	signoff run signoff/xeng_top.toml --only lock,design,bench

function:
	signoff run signoff/xeng_corr.toml --only $(FUNCTION_CHECKS)
	signoff run signoff/xeng_top.toml --only $(FUNCTION_CHECKS)

# Constraints of the top against its synthesized netlist
top-early-netlist: $(TOP_NETLIST)
	signoff run signoff/xeng_top.toml --early $(TOP_NETLIST)

# Continuous integration: function, the partition through global placement
# with its hard-rule and floorplan checks, equivalence of that netlist, and
# the constraints of both levels
ci: model-test function corr-check corr-equiv corr-early top-early-netlist

# Every level from the sources to GDS, then the sign-off command on each
# level and the project's own checks. The partition's sign-off runs beside
# the top's layout, and the top's sign-off after both, since its level check
# reads the partition's report. Each sign-off run is preceded by the fresh
# copies that its rebuilt check reads. Every step runs, and the target fails
# if any of them failed; the failed steps are listed in $(BUILD)/signoff-failed.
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
	$(MAKE) corr-final corr-abstract
	$(MAKE) -j2 signoff-run-top || echo "layout of xeng_top" >> $(SIGNOFF_FAILED)
	$(MAKE) checks || echo "own checks" >> $(SIGNOFF_FAILED)
	$(MAKE) handoff || echo "hand-off views" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

signoff-run-corr:
	$(MAKE) rebuilt-corr-image || echo "rebuilt picture of xeng_corr" >> $(SIGNOFF_FAILED)
	signoff run signoff/xeng_corr.toml -j $(SIGNOFF_CORES_CORR) $(SIGNOFF_ARGS) || echo "sign-off of xeng_corr" >> $(SIGNOFF_FAILED)

signoff-run-top: signoff-run-corr top-final
	$(MAKE) rebuilt-top-image || echo "rebuilt picture of xeng_top" >> $(SIGNOFF_FAILED)
	signoff run signoff/xeng_top.toml -j $(SIGNOFF_CORES_TOP) $(SIGNOFF_ARGS) || echo "sign-off of xeng_top" >> $(SIGNOFF_FAILED)

# Hand-off views of both levels, gathered in one folder: GDS, LEF, Liberty at
# SS, TT and FF, final netlist, SPEF and the SDC of each mode
HANDOFF := $(CURDIR)/$(BUILD)/handoff

.PHONY: handoff
handoff: corr-abstract top-abstract
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/xeng_corr $(HANDOFF)/xeng_top
	cp $(CORR_RESULTS)/6_final.gds $(HANDOFF)/xeng_corr/xeng_corr.gds
	cp $(CORR_RESULTS)/6_final.v $(HANDOFF)/xeng_corr/xeng_corr.v
	cp $(CORR_RESULTS)/6_final.spef $(HANDOFF)/xeng_corr/xeng_corr.spef
	cp $(CORR_ABSTRACT)/xeng_corr.lef $(CORR_ABSTRACT)/xeng_corr_*.lib $(HANDOFF)/xeng_corr/
	cp $(TOP_FLOW_RESULTS)/6_final.gds $(HANDOFF)/xeng_top/xeng_top.gds
	cp $(TOP_FLOW_RESULTS)/6_final.v $(HANDOFF)/xeng_top/xeng_top.v
	cp $(TOP_FLOW_RESULTS)/6_final.spef $(HANDOFF)/xeng_top/xeng_top.spef
	cp $(TOP_VIEWS_DIR)/xeng_top.lef $(TOP_VIEWS_DIR)/xeng_top_*.lib $(HANDOFF)/xeng_top/
	for level in xeng_corr xeng_top; do \
	    mkdir -p $(HANDOFF)/$$level/sdc && cp constraints/$$level/*.sdc $(HANDOFF)/$$level/sdc/; \
	done
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	ls -lR $(HANDOFF) | grep -c "^-"

clean:
	rm -rf $(BUILD)/*
