# ---------------------------------------------------------------------------
# checks.mk: simulator and timer commands of the project's checks
# ---------------------------------------------------------------------------

# Simulator
# Four-state runs, which exit 1 on $error or a failed assertion.
# $(call simulate,TOP,LIBRARY_FILES,FILES[,PLUSARGS])
SIMULATOR    := poppy
simulate      = $(SIMULATOR) sim --top $(1) $(foreach file,$(2),-v $(file)) $(3) $(4)

# The testbench sets no timescale of its own, so its runs are given 1ns/1ps
# as sign-off gives them.
# $(call simulate_bench,TOP,LIBRARY_FILES,FILES[,PLUSARGS])
simulate_bench = $(SIMULATOR) sim --top $(1) --timescale 1ns/1ps $(foreach file,$(2),-v $(file)) $(3) $(4)

# Gate netlists start from X with the kit's cell models, without their delays
# and timing checks. The macro models' assertions are left out, because a
# shifted pattern reaches the macros' enables and addresses at random.
# $(call simulate_gates,TOP,LIBRARY_FILES,FILES[,PLUSARGS])
simulate_gates = $(SIMULATOR) sim --top $(1) -nospecify --no-assert $(foreach file,$(2),-v $(file)) $(3) $(4)

# Timers
# The placement estimate runs in the layout tool. Flat timing runs in
# OpenSTA, sign-off's timer: the layout tool's read one full adder's carry
# arc 9.4 ps slower inside the partitions.
# $(call time_script,SCRIPT), $(call flat_time_script,SCRIPT)
time_script   = $(LAYOUT) $(1)
flat_time_script = sta -no_splash -exit $(1)

# Power-grid solver
# The layout tool's solver modelled the PHY's VDDA straps only between their
# bumps (6 resistors, 0.47% at 60 mA) and missed the drop along them to the
# PHY's middle. OpenROAD meshes the whole strap (222 resistors, 3.44% on the
# same layout), so it solves the analog supply, from the DEF.
# $(call ir_script,SCRIPT)
ir_script     = openroad -no_splash -no_init -exit -threads $(THREADS) $(1)

# Constraint resolver and hand-off timing
# The layout tool's stand-in for the mean clock arrival picked another
# register than sign-off's timer as the reference of the port budgets, which
# moved the partition's setup at FF by 4.6 ps. OpenROAD's own OpenSTA, the
# timer that sign-off runs, writes the resolved constraints instead, from the
# LEFs, netlist and SPEF: with the LEFs read, its database names the macros,
# the partition and the PHY as blocks, which the mean clock arrival leaves
# out as sign-off's does. The hand-off's own timing sessions read netlist,
# SPEF and Liberty alone, in OpenSTA.
# $(call sdc_resolve_script,SCRIPT), $(call sdc_script,SCRIPT)
sdc_resolve_script = openroad -no_splash -no_init -exit -threads 1 $(1)
sdc_script    = sta -no_splash -exit $(1)
