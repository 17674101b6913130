# ---------------------------------------------------------------------------
# checks.mk: the project's own checks beside sign-off
# ---------------------------------------------------------------------------
# Each check reads finished results and never starts the layout flow. Each
# one has a -bad target that must see it fail on a broken input.

include tools/checks.mk

CHECKS_BUILD := $(CURDIR)/build/checks

.PHONY: checks checks-bad check-scan check-scan-top check-scan-bad check-reset check-reset-bad \
        check-cells check-cells-bad check-flat check-flat-bad check-vdda check-vdda-bad \
        check-handoff check-handoff-bad check-equiv check-equiv-bad

checks: check-scan check-scan-top check-reset check-cells check-flat check-vdda check-equiv
checks-bad: check-scan-bad check-reset-bad check-cells-bad check-flat-bad check-vdda-bad check-handoff-bad \
            check-equiv-bad corr-spare-bad top-spare-bad

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------
# The -bad targets and the sign-off faults plant the same faults, which
# tests/faults holds: patches of the RTL, sed scripts of netlists, and Tcl
# scripts that change a database in the layout tool. plant-fault runs one
# of the last from FAULT_INPUT to FAULT_OUTPUT, which sign-off's faults set
# to the same file in their copy of the project.
# $(call plant,SCRIPT,INPUT,OUTPUT)
plant = env FAULT_INPUT=$(2) FAULT_OUTPUT=$(3) $(LAYOUT) $(1)

.PHONY: plant-fault
plant-fault:
	test -f "$(FAULT_SCRIPT)" -a -f "$(FAULT_INPUT)" -a -n "$(FAULT_OUTPUT)"
	$(call plant,$(FAULT_SCRIPT),$(FAULT_INPUT),$(FAULT_OUTPUT))

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit models its RVT cells alone. The LVT and SLVT copies differ only in
# their names, and use the primitives of the RVT file.
CHECK_KIT_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELL_GROUPS := INVBUF AO OA SEQ SIMPLE
CHECK_CELL_MODELS := $(foreach vt,R L SL,$(foreach group,$(CHECK_CELL_GROUPS),$(CHECKS_BUILD)/cells/$(group)_$(vt).v))

$(CHECKS_BUILD)/cells/models.stamp:
	rm -rf $(@D)
	mkdir -p $(@D)
	for group in $(CHECK_CELL_GROUPS); do \
	    source=$$(ls $(CHECK_KIT_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v) || exit 1; \
	    cp $$source $(@D)/$${group}_R.v; \
	    for vt in L SL; do \
	        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	            $$source > $(@D)/$${group}_$$vt.v; \
	    done; \
	done
	touch $@

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
# The chains are traced in the netlist and held to the chain lengths that the
# spare stage writes (the stitch step's, with the spare flops added), then a
# pattern is shifted through all of them at 10 ns. check-scan-bad cuts
# chain 2 of the partition at its 300th flop, and crosses chains 0 and 1
# (checks/scan_faults.py); the tracer and the simulation must each fail on
# both netlists. At the top, each partition's chains are traced in its own
# netlist and passed through.
CHECK_SCAN_NETLIST     ?= $(CORR_FINAL)/6_final.v
CHECK_SCAN_STITCH      ?= $(CORR_LOGS)/5_5_spare.log
CHECK_SCAN_OPTIONS     := --top xeng_corr --chains 4 --max-flops 1500 --stitch-log $(CHECK_SCAN_STITCH)
CHECK_SCAN_MODELS      := $(CURDIR)/sim/fakeregfile_128x64.sv
CHECK_SCAN_LENGTHS     := $(CHECKS_BUILD)/scan_lengths.args
CHECK_SCAN_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
CHECK_SCAN_TOP_STITCH  ?= $(TOP_FLOW_LOGS)/5_5_spare.log
CHECK_SCAN_TOP_OPTIONS := --top xeng_top --chains 20 --max-flops 1500 --stitch-log $(CHECK_SCAN_TOP_STITCH) \
                          --block xeng_corr:4=$(CHECK_SCAN_NETLIST)
CHECK_SCAN_TOP_MODELS  := $(CURDIR)/sim/fakeregfile_128x64.sv $(CURDIR)/sim/fakeram_256x128.sv $(CURDIR)/rtl/serdes_x4.sv
CHECK_SCAN_TOP_LENGTHS := $(CHECKS_BUILD)/scan_top_lengths.args

check-scan: $(CHECKS_BUILD)/cells/models.stamp
	$(PYTHON) checks/scan_chains.py $(CHECK_SCAN_NETLIST) $(CHECK_SCAN_OPTIONS) --plusargs $(CHECK_SCAN_LENGTHS) \
	    2>&1 | tee $(CHECKS_BUILD)/scan_chains.log; exit $${PIPESTATUS[0]}
	$(call simulate_gates,scan_shift_tb,$(CHECK_CELL_MODELS),$(CHECK_SCAN_MODELS) $(CHECK_SCAN_NETLIST) \
	    checks/scan_shift_check.sv checks/scan_shift_tb.sv,$$(cat $(CHECK_SCAN_LENGTHS))) \
	    2>&1 | tee $(CHECKS_BUILD)/scan_shift.log; exit $${PIPESTATUS[0]}

# The top's chains, simulated flat with the partition's netlist in each
# instance. The simulation runs even where the tracer fails, so that both
# verdicts are seen.
check-scan-top: $(CHECKS_BUILD)/cells/models.stamp
	rm -f $(CHECK_SCAN_TOP_LENGTHS)
	$(PYTHON) checks/scan_chains.py $(CHECK_SCAN_TOP_NETLIST) $(CHECK_SCAN_TOP_OPTIONS) \
	    --plusargs $(CHECK_SCAN_TOP_LENGTHS) > $(CHECKS_BUILD)/scan_top_chains.log 2>&1; \
	    traced=$$?; cat $(CHECKS_BUILD)/scan_top_chains.log; \
	    test -s $(CHECK_SCAN_TOP_LENGTHS) || exit 1; \
	    $(call simulate_gates,scan_shift_top_tb,$(CHECK_CELL_MODELS),$(CHECK_SCAN_TOP_MODELS) $(CHECK_SCAN_NETLIST) \
	        $(CHECK_SCAN_TOP_NETLIST) checks/scan_shift_check.sv checks/scan_shift_top_tb.sv,$$(cat $(CHECK_SCAN_TOP_LENGTHS))) \
	        > $(CHECKS_BUILD)/scan_top_shift.log 2>&1; \
	    shifted=$$?; grep "^chain\|scan shift" $(CHECKS_BUILD)/scan_top_shift.log | grep -v "edge [0-9]"; \
	    test $$traced -eq 0 -a $$shifted -eq 0

check-scan-bad: $(CHECKS_BUILD)/cells/models.stamp
	$(PYTHON) checks/scan_chains.py $(CHECK_SCAN_NETLIST) $(CHECK_SCAN_OPTIONS) --plusargs $(CHECK_SCAN_LENGTHS) \
	    > $(CHECKS_BUILD)/scan_chains.log
	$(PYTHON) checks/scan_faults.py $(CHECK_SCAN_NETLIST) --top xeng_corr --chains 4 \
	    --cut $(CHECKS_BUILD)/scan_cut.v --crossed $(CHECKS_BUILD)/scan_crossed.v
	for fault in cut crossed; do \
	    ! $(PYTHON) checks/scan_chains.py $(CHECKS_BUILD)/scan_$$fault.v $(CHECK_SCAN_OPTIONS) \
	        > $(CHECKS_BUILD)/scan_chains_$$fault.log 2>&1 || exit 1; \
	    grep -q "^scan chains: FAIL" $(CHECKS_BUILD)/scan_chains_$$fault.log || exit 1; \
	    ! $(call simulate_gates,scan_shift_tb,$(CHECK_CELL_MODELS),$(CHECK_SCAN_MODELS) \
	        $(CHECKS_BUILD)/scan_$$fault.v checks/scan_shift_check.sv checks/scan_shift_tb.sv,$$(cat $(CHECK_SCAN_LENGTHS))) \
	        > $(CHECKS_BUILD)/scan_shift_$$fault.log 2>&1 || exit 1; \
	    grep -q "scan shift: FAIL" $(CHECKS_BUILD)/scan_shift_$$fault.log || exit 1; \
	    grep -h "FAIL\|^chain" $(CHECKS_BUILD)/scan_chains_$$fault.log $(CHECKS_BUILD)/scan_shift_$$fault.log; \
	    echo "scan: the $$fault netlist fails, as it must"; \
	done

# ---------------------------------------------------------------------------
# Four-state run of the top's RTL through reset
# ---------------------------------------------------------------------------
# check-reset-bad removes the reset of apb_pready (pclk domain) in one RTL
# copy and of tx_valid (clk domain) in another, by the patches of
# tests/faults; each run must fail.
CHECK_RESET_MODELS  := tb/xeng_phy_pkg.sv sim/serdes_x4.sv sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv
CHECK_RESET_SOURCES := $(filter-out rtl/serdes_x4.sv,$(TOP_SOURCES))
CHECK_RESET_CELLS   := $(CHECKS_BUILD)/cells/INVBUF_R.v $(CHECKS_BUILD)/cells/SEQ_R.v
CHECK_RESET_FAULTS  := reset_apb_pready reset_tx_valid

check-reset: $(CHECKS_BUILD)/cells/models.stamp
	$(call simulate,reset_x_tb,$(CHECK_RESET_CELLS),$(CHECK_RESET_MODELS) $(CHECK_RESET_SOURCES) checks/reset_x_tb.sv) \
	    2>&1 | tee $(CHECKS_BUILD)/reset_x.log; exit $${PIPESTATUS[0]}

check-reset-bad: $(CHECKS_BUILD)/cells/models.stamp
	rm -rf $(CHECKS_BUILD)/reset_bad
	mkdir -p $(CHECKS_BUILD)/reset_bad
	for fault in $(CHECK_RESET_FAULTS); do \
	    source=$$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' tests/faults/$$fault.patch); \
	    copy=$(CHECKS_BUILD)/reset_bad/$$(basename $$source); \
	    patch -s -p1 -o $$copy < tests/faults/$$fault.patch || exit 1; \
	    sources="$$(echo $(CHECK_RESET_SOURCES) | tr ' ' '\n' | grep -v "^$$source$$") $$copy"; \
	    ! $(call simulate,reset_x_tb,$(CHECK_RESET_CELLS),$(CHECK_RESET_MODELS) $$sources checks/reset_x_tb.sv) \
	        > $(CHECKS_BUILD)/$$fault.log 2>&1 || exit 1; \
	    grep -q "reset x: FAIL" $(CHECKS_BUILD)/$$fault.log || exit 1; \
	    grep -h "^reset x:" $(CHECKS_BUILD)/$$fault.log; \
	    echo "reset: $$source with $$fault fails, as it must"; \
	done

# ---------------------------------------------------------------------------
# SLVT share and cell counts
# ---------------------------------------------------------------------------
# The top is counted from its routed netlist where one exists, and else from
# its synthesized netlist, which the log names. check-cells-bad turns every
# RVT cell of the partition into SLVT (tests/faults/all_slvt.sed).
CHECK_CELLS_MACROS := fakeram_256x128,fakeregfile_128x64,serdes_x4
CHECK_CELLS_TOP    ?= $(firstword $(wildcard $(TOP_FINAL_RESULTS)/6_final.v) $(TOP_NETLIST))

check-cells:
	mkdir -p $(CHECKS_BUILD)
	( status=0; \
	  echo "partition: $(CORR_FINAL)/6_final.v"; \
	  $(PYTHON) checks/cell_share.py $(CORR_FINAL)/6_final.v --top xeng_corr --macros $(CHECK_CELLS_MACROS) || status=1; \
	  echo "top: $(CHECK_CELLS_TOP)"; \
	  $(PYTHON) checks/cell_share.py $(CHECK_CELLS_TOP) --top xeng_top --macros $(CHECK_CELLS_MACROS) \
	      --block xeng_corr=$(CORR_FINAL)/6_final.v || status=1; \
	  exit $$status ) 2>&1 | tee $(CHECKS_BUILD)/cell_share.log; \
	    exit $${PIPESTATUS[0]}

check-cells-bad:
	mkdir -p $(CHECKS_BUILD)
	sed -f tests/faults/all_slvt.sed $(CORR_FINAL)/6_final.v > $(CHECKS_BUILD)/cell_share_slvt.v
	! $(PYTHON) checks/cell_share.py $(CHECKS_BUILD)/cell_share_slvt.v --top xeng_corr --macros $(CHECK_CELLS_MACROS) \
	    > $(CHECKS_BUILD)/cell_share_bad.log 2>&1
	grep "FAIL.*SLVT" $(CHECKS_BUILD)/cell_share_bad.log
	@echo "cells: the all-SLVT netlist fails, as it must"

# ---------------------------------------------------------------------------
# Flat timing of the top with its four partitions
# ---------------------------------------------------------------------------
# The top's routed netlist is read with the partition's in each of its four
# instances, at SS, TT and FF in functional mode and at SS and FF in shift
# mode. Setup and hold are judged at SS and FF in both modes, insertion and
# skew at SS, the PHY lead at all three corners. With CHECK_FLAT_SOURCE=estimate
# the top's newest placed database stands in, with wires estimated from
# placement, and every figure is an estimate. check-flat-bad moves the PHY's
# clock pin to the clock port (tests/faults/phy_clock_early.sed), and the
# lead must fail.
#
# Both levels take the parasitics that sign-off extracted and timed
# (CHECK_FLAT_TOP_SPEF, CHECK_FLAT_BLOCK_SPEF), not the flow's SPEF, so that
# the flat figures are those of the signed-off layouts. The estimate keeps
# its own wires for the top. A missing file fails, so the check runs after
# sign-off.
CHECK_FLAT_SOURCE   ?= routed
CHECK_FLAT_DATABASE ?= $(firstword $(wildcard $(foreach stage,5_route 4_cts 4_1_cts 3_place,$(TOP_FLOW_RESULTS)/$(stage).odb)))
CHECK_FLAT_LIBS     := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                       $(firstword $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))))) \
                       $(BANK_LIB) $(call phy_lib,ss) $(CORR_VIEWS) $(CORR_FINAL_ABSTRACT)/xeng_corr_ss.lib
ifeq ($(CHECK_FLAT_SOURCE),estimate)
CHECK_FLAT_TOP_NETLIST := $(CHECKS_BUILD)/flat/xeng_top_estimate.v
CHECK_FLAT_TOP_SPEF    := $(CHECKS_BUILD)/flat/xeng_top_estimate.spef
CHECK_FLAT_LABEL       := top wires estimated from placement
else
CHECK_FLAT_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
CHECK_FLAT_TOP_SPEF    ?= $(CURDIR)/build/signoff/xeng_top/parasitics/SS.spef
CHECK_FLAT_LABEL       := routed, parasitics as signed off
endif
CHECK_FLAT_BLOCK_SPEF  ?= $(CURDIR)/build/signoff/xeng_corr/parasitics/SS.spef

flat_parasitics = for file in $(CHECK_FLAT_TOP_SPEF) $(CHECK_FLAT_BLOCK_SPEF); do \
    test -s $$file || { echo "flat timing: no $$file; run sign-off first"; exit 1; }; done

# tu_sync is launched at the chip's balanced insertion, not at this level's
# mean clock arrival as in sign-off, for setup and hold: 595 ps at SS, and at
# FF the same scaled by this level's fastest branch, 595 x 259.1 / 545.8 ps
# (earliest sink at FF over latest sink at SS, run f3), so that the launch
# is as early as any branch of a tree like this one makes it. TT is timed
# against the mean arrival alone.
CHECK_TU_SYNC_LAUNCH_PS    ?= 595
CHECK_TU_SYNC_LAUNCH_FF_PS ?= 282

flat_tu_sync_launch = $(if $(filter ss,$(1)),TU_SYNC_LAUNCH_PS=$(CHECK_TU_SYNC_LAUNCH_PS),$(if $(filter ff,$(1)),TU_SYNC_LAUNCH_PS=$(CHECK_TU_SYNC_LAUNCH_FF_PS)))

# The top's constraints are first resolved at the top level alone, with the
# partition as its abstract, exactly as sign-off and the hand-off read them,
# and written as plain SDC. Read flat instead, they would count the top's
# port budgets from the mean arrival over the partitions' registers too,
# about 20 ps later at SS.
CHECK_FLAT_RESOLVE_NETLIST = $(if $(filter estimate,$(CHECK_FLAT_SOURCE)),$(CHECK_FLAT_TOP_NETLIST),$(TOP_FINAL_RESULTS)/6_final.v)

# $(call flat_timing,TOP_NETLIST,LOG_STEM,CORNERS,MODE): adds each failed
# corner and mode to the shell variable failed. The clock's insertion, skew
# and PHY lead are judged in func alone, and tu_sync from the chip's launch
# there too; in shift the tester drives it at the shift rate.
flat_timing = \
    $(foreach corner,$(3),\
    env HANDOFF_LEFS="$(TOP_FLOW_LEFS)" HANDOFF_LIBS="$(call cell_libs,$(corner)) $(call top_view_libs,$(corner))" \
        HANDOFF_NETLIST=$(CHECK_FLAT_RESOLVE_NETLIST) HANDOFF_TOP=xeng_top HANDOFF_SPEF=$(CHECK_FLAT_TOP_SPEF) \
        $(if $(filter func,$(4)),$(call flat_tu_sync_launch,$(corner))) \
        HANDOFF_SDC=$(CURDIR)/constraints/xeng_top/$(4).sdc HANDOFF_OUTPUT=$(2)_$(4)_$(corner).sdc \
        $(call sdc_resolve_script,$(CURDIR)/flow/handoff_sdc.tcl) > $(2)_$(4)_$(corner)_sdc.log 2>&1 || \
        { failed="$$failed $(corner)/$(4)"; grep -h "^handoff sdc\|^Error" $(2)_$(4)_$(corner)_sdc.log; }; \
    env FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$(corner) FLAT_LABEL="$(CHECK_FLAT_LABEL)" \
        $(if $(filter func,$(4)),$(call flat_tu_sync_launch,$(corner))) \
        FLAT_VIEW_LIBS="$(BANK_LIB) $(CORR_VIEWS) $(call phy_lib,$(corner))" \
        FLAT_SDC=$(2)_$(4)_$(corner).sdc FLAT_CLOCK_CHECKS=$(if $(filter func,$(4)),1,0) \
        FLAT_SCAN_EN=$(if $(filter shift,$(4)),1,0) \
        FLAT_TOP_NETLIST=$(1) FLAT_TOP_SPEF=$(CHECK_FLAT_TOP_SPEF) \
        FLAT_BLOCK_NETLIST=$(CORR_FINAL)/6_final.v FLAT_BLOCK_SPEF=$(CHECK_FLAT_BLOCK_SPEF) \
        FLAT_SETUP_CORNERS="ss ff" FLAT_HOLD_CORNERS="ss ff" FLAT_CLOCK_CORNERS=ss \
        FLAT_INSERTION_PS=595 FLAT_SKEW_PS=100 FLAT_LEAD_MIN_PS=140 FLAT_LEAD_MAX_PS=340 \
        $(call flat_time_script,$(CURDIR)/checks/flat_timing.tcl) > $(2)_$(4)_$(corner).log 2>&1 || \
        failed="$$failed $(corner)/$(4)"; \
    grep -h "^flat timing\|^tu_sync\|^scan_en\|^setup\|^hold\|^tns\|^  [tu]\|^clk sinks\|^insertion\|^earliest\|^skew\|^phy\|^FAIL\|^Error" \
        $(2)_$(4)_$(corner).log; )

# Both modes at SS and FF, and func at TT for the clock figures
check-flat:
	mkdir -p $(CHECKS_BUILD)/flat
	$(if $(filter estimate,$(CHECK_FLAT_SOURCE)),$(top_estimate))
	$(flat_parasitics)
	failed=""; \
	$(call flat_timing,$(CHECK_FLAT_TOP_NETLIST),$(CHECKS_BUILD)/flat/flat,ss tt ff,func) \
	$(call flat_timing,$(CHECK_FLAT_TOP_NETLIST),$(CHECKS_BUILD)/flat/flat,ss ff,shift) \
	    test -z "$$failed" || { echo "flat timing: FAIL at$$failed"; exit 1; }
	$(MAKE) --no-print-directory check-tu-sync-launch

# The FF launch of tu_sync must be no later than 595 ps scaled by this
# layout's own tree, the earliest sink at FF over the latest at SS, so that
# its hold is judged on the early side.
CHECK_TU_SYNC_LOGS ?= $(CHECKS_BUILD)/flat/flat
.PHONY: check-tu-sync-launch
check-tu-sync-launch:
	awk -v launch=$(CHECK_TU_SYNC_LAUNCH_PS) -v launch_ff=$(CHECK_TU_SYNC_LAUNCH_FF_PS) \
	    'FILENAME ~ /_ss.log$$/ && $$1 == "insertion" { latest = $$2 } \
	     FILENAME ~ /_ff.log$$/ && $$1 == "earliest" { earliest = $$2 } \
	     END { if (latest == "" || earliest == "") { print "tu_sync launch: FAIL, no insertion at SS or earliest sink at FF"; exit 1 } \
	           scaled = launch * earliest / latest; \
	           printf "tu_sync launch: FF %.1f ps, tree scaled %.1f x %.1f / %.1f = %.1f ps\n", launch_ff, launch, earliest, latest, scaled; \
	           if (launch_ff > scaled + 0.05) { print "tu_sync launch: FAIL, the FF launch is later than the scaled tree"; exit 1 } }' \
	    $(CHECK_TU_SYNC_LOGS)_func_ss.log $(CHECK_TU_SYNC_LOGS)_func_ff.log

check-flat-bad:
	mkdir -p $(CHECKS_BUILD)/flat
	$(if $(filter estimate,$(CHECK_FLAT_SOURCE)),$(top_estimate))
	$(flat_parasitics)
	sed -f tests/faults/phy_clock_early.sed $(CHECK_FLAT_TOP_NETLIST) > $(CHECKS_BUILD)/flat/xeng_top_phy_early.v
	! cmp -s $(CHECK_FLAT_TOP_NETLIST) $(CHECKS_BUILD)/flat/xeng_top_phy_early.v
	failed=""; \
	$(call flat_timing,$(CHECKS_BUILD)/flat/xeng_top_phy_early.v,$(CHECKS_BUILD)/flat/phy_early,ss,func) \
	    test -n "$$failed" && grep -q "^FAIL phy lead .* over" $(CHECKS_BUILD)/flat/phy_early_func_ss.log
	@echo "flat timing: the PHY clocked from the clock port fails, as it must"
	! $(MAKE) --no-print-directory check-flat-corner CHECK_FLAT_TOP_SPEF=$(CHECK_FLAT_BLOCK_SPEF) CHECK_FLAT_STEM=stale
	grep -q "^FAIL .* nets without parasitics" $(CHECKS_BUILD)/flat/stale_func_ss.log
	@echo "flat timing: the top timed on parasitics of another layout fails, as it must"
	! $(MAKE) --no-print-directory check-tu-sync-launch CHECK_TU_SYNC_LAUNCH_FF_PS=400
	@echo "flat timing: a tu_sync launch at FF later than the scaled tree fails, as it must"

# One corner and mode alone, for the planted faults
CHECK_FLAT_STEM ?= one
.PHONY: check-flat-corner
check-flat-corner:
	mkdir -p $(CHECKS_BUILD)/flat
	failed=""; \
	$(call flat_timing,$(CHECK_FLAT_TOP_NETLIST),$(CHECKS_BUILD)/flat/$(CHECK_FLAT_STEM),ss,func) \
	    test -z "$$failed"

# Estimated top netlist and SPEF, from a copy of the placed database, which
# the flow may replace at any time
top_estimate = test -n "$(CHECK_FLAT_DATABASE)" || { echo "flat timing: the top has no placed database"; exit 1; }; \
    cp $(CHECK_FLAT_DATABASE) $(CHECKS_BUILD)/flat/xeng_top_placed.odb && \
    echo "flat timing: estimate from $(CHECK_FLAT_DATABASE)" && \
    env FLOW_HOME=$(FLOW_HOME) ESTIMATE_LIBS="$(CHECK_FLAT_LIBS)" ESTIMATE_DATABASE=$(CHECKS_BUILD)/flat/xeng_top_placed.odb \
        ESTIMATE_SPEF=$(CHECK_FLAT_TOP_SPEF) ESTIMATE_NETLIST=$(CHECK_FLAT_TOP_NETLIST) \
        $(call time_script,$(CURDIR)/checks/top_estimate.tcl) > $(CHECKS_BUILD)/flat/estimate.log 2>&1 || \
        { tail $(CHECKS_BUILD)/flat/estimate.log; exit 1; }

# ---------------------------------------------------------------------------
# PHY analog supply drop
# ---------------------------------------------------------------------------
# The specification's 60 mA on VDDA, drawn by the PHY alone and fed at its
# four bumps, must drop at most 2% of 0.7 V in the routed top. Sign-off
# solves VDDA at the PHY view's own power, which is far below it.
# check-vdda-bad leaves one of the four bumps, and must fail.
CHECK_VDDA_DEF ?= $(TOP_FINAL_RESULTS)/6_final.def

vdda_drop = mkdir -p $(CHECKS_BUILD)/vdda && \
    env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VDDA_LEFS="$(TOP_FLOW_LEFS)" VDDA_DEF=$(CHECK_VDDA_DEF) \
        VDDA_INSTANCE=u_phy VDDA_CURRENT_MA=$(1) VDDA_LIMIT_PCT=2.0 VDDA_OUT=$(CHECKS_BUILD)/vdda \
        $(call ir_script,$(CURDIR)/checks/vdda_drop.tcl) > $(CHECKS_BUILD)/vdda/$(2).log 2>&1; \
    status=$$?; grep -h "^bump\|^vdda\|^sheet\|resistors\|^FAIL\|Error" $(CHECKS_BUILD)/vdda/$(2).log; exit $$status

check-vdda:
	$(call vdda_drop,60,vdda_drop)

check-vdda-bad:
	mkdir -p $(CHECKS_BUILD)/vdda
	$(call plant,$(CURDIR)/tests/faults/vdda_one_bump.tcl,$(TOP_FINAL_RESULTS)/6_final.odb,$(CHECKS_BUILD)/vdda/one_bump.def) \
	    > $(CHECKS_BUILD)/vdda/one_bump_plant.log 2>&1
	! ( $(MAKE) --no-print-directory check-vdda CHECK_VDDA_DEF=$(CHECKS_BUILD)/vdda/one_bump.def )
	grep -q "^vdda drop: FAIL" $(CHECKS_BUILD)/vdda/vdda_drop.log
	@echo "vdda drop: one bump of four fails, as it must"

# ---------------------------------------------------------------------------
# Equivalence of the partition's final netlist
# ---------------------------------------------------------------------------
# Sign-off's equivalence check of the partition's final netlist settles some
# of the multiplier's compare points by random cycles alone. This check
# proves the netlist written from the final database equal to the RTL with
# the placed netlist's proof (flow/flow.mk), in functional mode.
# check-equiv-bad changes one gate of the final database and must see the
# proof tell it apart by a definite answer, not by a time-out.
CHECK_EQUIV_ODB := $(CORR_FINAL)/6_final.odb

check-equiv:
	test -s $(CHECK_EQUIV_ODB) || { echo "equivalence: no $(CHECK_EQUIV_ODB); lay out the partition first"; exit 1; }
	$(call corr_equiv,$(CHECK_EQUIV_ODB),final)

check-equiv-bad:
	test -s $(CHECK_EQUIV_ODB) || { echo "equivalence: no $(CHECK_EQUIV_ODB); lay out the partition first"; exit 1; }
	mkdir -p $(CORR_EQ)
	$(call plant,tests/faults/swap_gate_final.tcl,$(CHECK_EQUIV_ODB),$(CORR_EQ)/changed_final.odb)
	status=0; $(call corr_equiv,$(CORR_EQ)/changed_final.odb,changed_final) || status=$$?; \
	    test $$status -eq 1 || { echo "equivalence: the changed final netlist gave exit $$status, not 1"; exit 1; }
	@echo "equivalence: the changed final netlist is told apart, as it must be"

# ---------------------------------------------------------------------------
# Timing from the hand-off folder alone
# ---------------------------------------------------------------------------
# Each level, and the top flat with the partition in its four instances, is
# timed in both modes at SS and FF from the hand-off's netlists, SPEF, SDC and
# views, with only the standard cells taken from the kit. Each level's worst
# slacks must match sign-off's report, and the flat ones check-flat's logs. A
# missing figure fails. check-handoff-bad cuts the partition's period at SS,
# deletes the maximum delays of all its inputs in shift mode at SS and removes
# the top's SPEF, and each must fail.
CHECK_HANDOFF_DIR     ?= $(HANDOFF)
CHECK_HANDOFF_LOGS    ?= $(CHECKS_BUILD)/handoff
CHECK_HANDOFF_MODES   := func shift
CHECK_HANDOFF_CORNERS := ss ff

# Tolerances
# The sessions run in OpenSTA, the timer that sign-off uses, on constraints
# resolved against the signed-off parasitics, so each level must match
# sign-off's report to 0.5 ps, which covers its rounding. check-flat times
# in OpenSTA too, on constraints resolved the same way, and its flat figures
# must agree to 0.5 ps as well.
CHECK_HANDOFF_TOLERANCE_PS      ?= 0.5
CHECK_HANDOFF_FLAT_TOLERANCE_PS ?= 0.5

# Views that each session reads from the hand-off folder, by corner: the
# accumulator macros for the partition, the banks, the PHY and the
# partition's abstract for the top, and all but the abstract flat
# $(call handoff_views,FOLDER,LABEL,CORNER)
handoff_views = $(addprefix $(1)/views/,$(if $(filter xeng_top,$(2)),,$(notdir $(CORR_VIEWS))) \
                    $(if $(filter xeng_corr,$(2)),,$(notdir $(BANK_LIB)) $(notdir $(call phy_lib,$(3))))) \
                $(if $(filter xeng_top,$(2)),$(1)/xeng_corr/xeng_corr_$(3).lib)

# $(call handoff_session,FOLDER,LOG_FOLDER,LABEL,MODE,CORNER): one timing
# session. A session that fails leaves no figure, which the comparison fails.
define handoff_session
	env FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(1) HANDOFF_LABEL=$(3) HANDOFF_MODE=$(4) HANDOFF_CORNER=$(5) \
	    HANDOFF_CELL_LIBS="$(call cell_libs,$(5))" HANDOFF_VIEW_LIBS="$(call handoff_views,$(1),$(3),$(5))" \
	    $(if $(filter flat,$(3)),HANDOFF_DESIGN=xeng_top HANDOFF_NETLIST=$(1)/xeng_top/xeng_top.v \
	        HANDOFF_SPEF=$(1)/xeng_top/xeng_top.spef HANDOFF_SDC=$(1)/xeng_top/sdc/xeng_top_$(4)_$(5).sdc \
	        HANDOFF_BLOCK=xeng_corr HANDOFF_BLOCK_NETLIST=$(1)/xeng_corr/xeng_corr.v \
	        HANDOFF_BLOCK_SPEF=$(1)/xeng_corr/xeng_corr.spef,\
	      HANDOFF_DESIGN=$(3) HANDOFF_NETLIST=$(1)/$(3)/$(3).v HANDOFF_SPEF=$(1)/$(3)/$(3).spef \
	        HANDOFF_SDC=$(1)/$(3)/sdc/$(3)_$(4)_$(5).sdc) \
	    $(call sdc_script,$(CURDIR)/checks/handoff_timing.tcl) > $(2)/$(3)_$(4)_$(5).log 2>&1 || \
	    echo "handoff timing: $(3) $(4) $(5) failed, see $(2)/$(3)_$(4)_$(5).log"
	@grep -h "^handoff timing\|^Error" $(2)/$(3)_$(4)_$(5).log || true

endef

# $(call handoff_sessions,FOLDER,LOG_FOLDER)
define handoff_sessions
	rm -rf $(2)
	mkdir -p $(2)
	$(foreach label,xeng_corr xeng_top flat,$(foreach mode,$(CHECK_HANDOFF_MODES),$(foreach corner,$(CHECK_HANDOFF_CORNERS),\
	    $(call handoff_session,$(1),$(2),$(label),$(mode),$(corner)))))
endef

handoff_compare = $(PYTHON) checks/handoff_compare.py $(1) --flat $(CHECKS_BUILD)/flat \
    --signoff xeng_corr=$(CURDIR)/build/signoff/xeng_corr/report.json xeng_top=$(CURDIR)/build/signoff/xeng_top/report.json \
    --modes $(CHECK_HANDOFF_MODES) --corners $(CHECK_HANDOFF_CORNERS) \
    --tolerance $(CHECK_HANDOFF_TOLERANCE_PS) --flat-tolerance $(CHECK_HANDOFF_FLAT_TOLERANCE_PS)

check-handoff:
	$(call handoff_sessions,$(CHECK_HANDOFF_DIR),$(CHECK_HANDOFF_LOGS))
	$(call handoff_compare,$(CHECK_HANDOFF_LOGS)) 2>&1 | tee $(CHECK_HANDOFF_LOGS)/compare.log; exit $${PIPESTATUS[0]}

# The bad copy shares the hand-off's files through hard links, and each
# fault replaces its file. Its figures are held first to those of the last
# check-handoff run, where only the faults may fail, then to sign-off's.
CHECK_HANDOFF_BAD := $(CHECKS_BUILD)/handoff_bad

check-handoff-bad:
	test -s $(CHECK_HANDOFF_LOGS)/xeng_corr_func_ss.log || { echo "handoff timing: run check-handoff first"; exit 1; }
	rm -rf $(CHECK_HANDOFF_BAD)
	cp -al $(CHECK_HANDOFF_DIR) $(CHECK_HANDOFF_BAD)
	sed -i 's/^\(create_clock -name clk -period\) [0-9.]*/\1 900.0000/' $(CHECK_HANDOFF_BAD)/xeng_corr/sdc/xeng_corr_func_ss.sdc
	grep -q "^create_clock -name clk -period 900.0000" $(CHECK_HANDOFF_BAD)/xeng_corr/sdc/xeng_corr_func_ss.sdc
	grep -q "^set_input_delay .* -max " $(CHECK_HANDOFF_BAD)/xeng_corr/sdc/xeng_corr_shift_ss.sdc
	sed -i '/^set_input_delay .* -max /d' $(CHECK_HANDOFF_BAD)/xeng_corr/sdc/xeng_corr_shift_ss.sdc
	rm $(CHECK_HANDOFF_BAD)/xeng_top/xeng_top.spef
	$(call handoff_sessions,$(CHECK_HANDOFF_BAD),$(CHECK_HANDOFF_BAD)-logs)
	! $(call handoff_compare,$(CHECK_HANDOFF_BAD)-logs) --baseline $(CHECK_HANDOFF_LOGS) > $(CHECK_HANDOFF_BAD)-logs/baseline.log 2>&1
	! $(call handoff_compare,$(CHECK_HANDOFF_BAD)-logs) > $(CHECK_HANDOFF_BAD)-logs/compare.log 2>&1
	grep "FAIL" $(CHECK_HANDOFF_BAD)-logs/baseline.log
	grep -q "^xeng_corr  func  ss     setup .* FAIL" $(CHECK_HANDOFF_BAD)-logs/baseline.log
	grep -q "^xeng_corr  shift ss     setup .* FAIL" $(CHECK_HANDOFF_BAD)-logs/baseline.log
	test $$(grep -c "^xeng_top .* missing .* FAIL" $(CHECK_HANDOFF_BAD)-logs/baseline.log) -eq 8
	test $$(grep -c "^flat .* missing .* FAIL" $(CHECK_HANDOFF_BAD)-logs/baseline.log) -eq 8
	test $$(grep -c "FAIL$$" $(CHECK_HANDOFF_BAD)-logs/baseline.log) -eq 18
	@echo "handoff timing: the cut period, the deleted input delays and the missing SPEF each fail, as they must"
