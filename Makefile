# ---------------------------------------------------------------------------
# Makefile: build, test and sign-off targets of Kasai-XENG
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       ?= build
PYTHON      ?= python3

.PHONY: all ci model-test cases bench signoff clean

all: ci

# Tool bindings and per-level flow targets
-include tools/tools.mk
-include flow/flow.mk
-include flow/xeng_top/top.mk

# Reference model
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py

# Function checks on both levels
bench:
	signoff run signoff/xeng_corr.toml --only lock,design,bench
	signoff run signoff/xeng_top.toml --only lock,design,bench

clean:
	rm -rf $(BUILD)/*
