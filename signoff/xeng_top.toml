# ---------------------------------------------------------------------------
# xeng_top.toml: sign-off configuration of the X-engine top
# ---------------------------------------------------------------------------
include = "signoff/xeng_top.limits.toml"
design  = "designs/xeng_top.json"

# Function
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "serdes_x4"
lef   = "views/serdes_x4.lef"
lib   = { slow = "views/serdes_x4_ss.lib", typical = "views/serdes_x4_tt.lib", fast = "views/serdes_x4_ff.lib" }
model = ["tb/xeng_phy_pkg.sv", "sim/serdes_x4.sv"]

# The hardened partition, from its own flow's final results, with its spares
[[macro]]
name = "xeng_corr"
lef  = "build/corr-flow/final-abstract/xeng_corr.lef"
gds  = "build/corr-flow/results/asap7/xeng_corr/spare/6_final.gds"
lib  = { slow = "build/corr-flow/final-abstract/xeng_corr_ss.lib", typical = "build/corr-flow/final-abstract/xeng_corr_tt.lib", fast = "build/corr-flow/final-abstract/xeng_corr_ff.lib" }

# Layout
[files]
synth = "build/top-synth/xeng_top.v"
def   = "build/top-flow/results/asap7/xeng_top/eco/6_final.def"
gds   = "build/top-flow/results/asap7/xeng_top/eco/6_final.gds"

# Ports, pin shapes and outline of release 1.3, whose layouts are built
# again from its commit (release/release.mk). The top's cells are placed by
# its own run from synthesis, so their placement is not kept.
[frozen]
start  = "build/release-1.3/build/top-flow/results/asap7/xeng_top/eco/6_final.def"
keep   = ["ports", "pins", "outline"]
reason = "the top is a drop-in part of the 1.2 GHz grade, with the ports, pin shapes and outline of release 1.3, which release 1.4 kept"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Timing
[[mode]]
name = "func"
sdc  = ["constraints/xeng_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xeng_top/shift.sdc"]

# Port budgets of the ports that the specification leaves to the project
# (scan ports): 45% of the period outside, a buffer of the chip driving each
# input and 10 fF on each output
[[timing.port]]
name       = "*"
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# Logic
# Bits 0 to 6 of the write data are read, so they are left out
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]",
          "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
          "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
          "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
          "apb_pwdata[31]"]
reason = "registers are word addressed, and CTRL reads apb_pwdata[0] and STATION apb_pwdata[6:0], so write-data bits 7 to 31 are unread; the APB bus keeps its standard width"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.rx_enable", "u_status.acknowledge"]
reason = "snapshot request and rx_enable cross pclk to clk, the acknowledge clk to pclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.register_index"]
to     = ["u_status.snapshot"]
reason = "the register index is held for the whole four-phase request; the snapshot loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_status.snapshot"]
to     = ["u_apb.apb_prdata"]
reason = "the snapshot is held until the request falls; read data loads only on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.station_request", "u_merge.station_acknowledge"]
reason = "the STATION request crosses pclk to clk, and its acknowledge clk to pclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.station_data"]
to     = ["u_merge.station_copy"]
reason = "the holding register loads a pclk cycle before the request rises and holds until a pclk cycle after it falls; the copy loads only on the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_flag_sync.stage", "u_core_reset_sync.stage", "u_core_reset_delay.stage"]
modes  = ["func"]
reason = "the core reset is asserted at once and released through two-flop synchronizers in each domain"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage"]
modes  = ["func"]
reason = "the APB reset is asserted at once and released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_apb.core_run_delay"]
modes  = ["func"]
reason = "the core reset flag, set at once by rst_n, passes through two more pclk flops before the APB logic reads it"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func"]
reason = "the reset synchronizer asserts the core reset at once, and every core flop takes it as a synchronous reset; a flop that samples its fall late takes the reset value one edge later while rst_n stays low, and the release is synchronous"

# Shift mode bypasses the reset synchronizers, ahead of the entries above
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in shift mode scan_mode bypasses the reset synchronizers, and the tester holds rst_n and presetn high for the whole pattern, so neither changes while a clock runs"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
reason = "scan inputs carry no data in the functional mode, where scan_en at 0 holds every scan mux on its functional input"

# Power
# The specification takes 9 mW for each bank macro, whose Liberty view gives
# 3.0 mW on the workload; the difference is added to each instance, so that
# the drop is judged at the specified macro power.
[power]
macro_mw.fakeram_256x128 = 6.0

# ---------------------------------------------------------------------------
# Generated files and planted faults
# ---------------------------------------------------------------------------
# Committed generated files against the copies that make rebuilt-views,
# rebuilt-top-image and rebuilt-spares write
[[rebuilt]]
committed = "views/serdes_x4.lef"
built     = "build/rebuilt/views/serdes_x4.lef"

[[rebuilt]]
committed = "views/serdes_x4_*.lib"
built     = "build/rebuilt/views/serdes_x4_*.lib"

[[rebuilt]]
committed = "tests/cases/*/*.txt"
built     = "build/rebuilt/cases/*/*.txt"

[[rebuilt]]
committed = "doc/images/xeng_top_routed.png"
built     = "build/rebuilt/images/xeng_top_routed.png"

[[rebuilt]]
committed = "doc/spares/xeng_top_spares.csv"
built     = "build/rebuilt/spares/xeng_top_spares.csv"

[[rebuilt]]
committed = "doc/spares/xeng_top_removed_fillers.txt"
built     = "build/rebuilt/spares/xeng_top_removed_fillers.txt"

# Faults of the own checks, each planted in sign-off's copy of the project
# by the script or patch that the check's -bad target uses. Each command
# runs on existing results and never starts synthesis or the layout flow.
# The cell check counts both levels, so its fault stands here, where the
# partition's final netlist is certain to be complete. The flat check reads
# the flow's SPEF here, since sign-off empties its own folder, where the
# signed-off parasitics lie, at the start of this run.
[[fault]]
name    = "reset_apb_pready"
patch   = "tests/faults/reset_apb_pready.patch"
command = "make check-reset"
says    = "reset x: FAIL"

[[fault]]
name    = "reset_tx_valid"
patch   = "tests/faults/reset_tx_valid.patch"
command = "make check-reset"
says    = "reset x: FAIL"

[[fault]]
name    = "cells_all_slvt"
build   = "sed -i -f tests/faults/all_slvt.sed build/corr-flow/results/asap7/xeng_corr/spare/6_final.v"
command = "make check-cells"
says    = "FAIL xeng_corr: SLVT"
needs   = ["build/corr-flow/results/asap7/xeng_corr/spare/6_final.v",
           "build/top-flow/results/asap7/xeng_top/eco/6_final.v"]

[[fault]]
name    = "floorplan_port_east"
build   = "make plant-fault FAULT_SCRIPT=tests/faults/top_port.tcl FAULT_INPUT=build/top-flow/results/asap7/xeng_top/eco/6_final.odb FAULT_OUTPUT=build/top-flow/results/asap7/xeng_top/eco/6_final.odb"
command = "make top-final-check"
says    = "floorplan check: FAIL (1)"
needs   = ["build/top-flow/results/asap7/xeng_top/eco/6_final.odb"]

[[fault]]
name    = "flat_phy_clock_early"
build   = "sed -i -f tests/faults/phy_clock_early.sed build/top-flow/results/asap7/xeng_top/eco/6_final.v"
command = "make check-flat CHECK_FLAT_TOP_SPEF=build/top-flow/results/asap7/xeng_top/eco/6_final.spef CHECK_FLAT_BLOCK_SPEF=build/corr-flow/results/asap7/xeng_corr/spare/6_final.spef"
says    = "FAIL phy lead"
needs   = ["build/top-flow/results/asap7/xeng_top/eco/6_final.v",
           "build/top-flow/results/asap7/xeng_top/eco/6_final.spef",
           "build/corr-flow/results/asap7/xeng_corr/spare/6_final.v",
           "build/corr-flow/results/asap7/xeng_corr/spare/6_final.spef"]
release = true

[[fault]]
name    = "unread_station_bit"
build   = "make plant-fault FAULT_SCRIPT=tests/faults/unread_station_bit.tcl FAULT_INPUT=build/top-flow/results/asap7/xeng_top/eco/6_final.odb FAULT_OUTPUT=build/top-flow/results/asap7/xeng_top/eco/6_final.def"
fails   = "structure:unread_input"
needs   = ["build/top-flow/results/asap7/xeng_top/eco/6_final.odb",
           "build/top-flow/results/asap7/xeng_top/eco/6_final.def"]

[[fault]]
name    = "vdda_one_bump"
build   = "make plant-fault FAULT_SCRIPT=tests/faults/vdda_one_bump.tcl FAULT_INPUT=build/top-flow/results/asap7/xeng_top/eco/6_final.odb FAULT_OUTPUT=build/top-flow/results/asap7/xeng_top/eco/6_final.def"
command = "make check-vdda"
says    = "vdda drop: FAIL"
needs   = ["build/top-flow/results/asap7/xeng_top/eco/6_final.odb",
           "build/top-flow/results/asap7/xeng_top/eco/6_final.def"]
