# ---------------------------------------------------------------------------
# tools.mk: commands of the synthesis and layout tools
# ---------------------------------------------------------------------------

THREADS      ?= 4
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

# Synthesis
# $(call synthesize,TOP,NETLIST,SDC,REPORT,SOURCES,MACRO_LIBS,RESETS,BLACK_BOXES[,STAGES])
SYNTH        := gatesyn
synthesize    = MACRO_LIBS="$(6)" SYNTH_RESETS="$(7)" SYNTH_BLACKBOXES="$(8)" SYNTH_STAGES="$(9)" SYNTH_THREADS=$(THREADS) \
                $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(basename $(2)).log 2>&1

# Layout
LAYOUT_EXE   := /usr/local/bin/laypnr
LAYOUT       := $(LAYOUT_EXE) -exit -no_init -threads $(THREADS)
# The flow starts from a clean environment, so that the settings of one level,
# which make exports, never reach another level's run.
ORFS          = env -i HOME="$$HOME" PATH="$$PATH" TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) \
                $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)

# Equivalence
# $(call equivalence,TOP,RUN_DIR,NETLIST,STAGES,SOURCES,MACRO_LIBS,REMOVED_PORTS,CONSTANTS,CLOCKS)
EQUIV_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
                   $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))))
EQUIV_BUDGET    ?= 1800
equivalence      = EQUIV_TOP=$(1) EQUIV_DIR=$(2) EQUIV_NETLIST=$(3) EQUIV_STAGES=$(4) EQUIV_SOURCES="$(5)" \
                   EQUIV_LIBS="$(EQUIV_CELL_LIBS) $(6)" EQUIV_REMOVE_PORTS="$(7)" EQUIV_CONSTANTS="$(8)" \
                   EQUIV_CLOCKS="$(9)" EQUIV_BUDGET=$(EQUIV_BUDGET) \
                   EQUIV_THREADS=$(THREADS) tools/equiv.sh
