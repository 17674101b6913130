# ---------------------------------------------------------------------------
# tools.mk: commands of the synthesis and layout tools
# ---------------------------------------------------------------------------

THREADS      ?= 4
FLOW_HOME    ?= /opt/orfs/flow

# Synthesis
# $(call synthesize,TOP,NETLIST,SDC,REPORT,SOURCES,MACRO_LIBS,RESETS,BLACK_BOXES)
SYNTH        := gatesyn
synthesize    = MACRO_LIBS="$(6)" SYNTH_RESETS="$(7)" SYNTH_BLACKBOXES="$(8)" SYNTH_THREADS=$(THREADS) \
                $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(basename $(2)).log 2>&1

# Layout
LAYOUT_EXE   := /usr/local/bin/laypnr
LAYOUT       := $(LAYOUT_EXE) -exit -no_init -threads $(THREADS)
# The flow starts from a clean environment, so that the settings of one level,
# which make exports, never reach another level's run.
ORFS          = env -i HOME="$$HOME" PATH="$$PATH" TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) \
                $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)
