# ---------------------------------------------------------------------------
# Makefile: build, test and sign-off targets of Kasai-XENG
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       ?= build
PYTHON      ?= python3

.PHONY: all ci model-test cases bench function top-early-netlist signoff clean

all: ci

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

# Function checks on both levels
FUNCTION_CHECKS ?= lock,design,bench,mutants,goals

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
# level and the project's own checks. Every step runs, and the target fails if
# any of them failed.
signoff:
	$(MAKE) corr-final corr-abstract
	$(MAKE) top-final
	status=0; \
	signoff run signoff/xeng_corr.toml || status=1; \
	signoff run signoff/xeng_top.toml || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
