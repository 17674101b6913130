# ---------------------------------------------------------------------------
# xeng_corr.toml: sign-off configuration of the correlation partition
# ---------------------------------------------------------------------------
include = "signoff/xeng_corr.limits.toml"
design  = "designs/xeng_corr.json"

# Function
[[macro]]
name  = "fakeregfile_128x64"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "serdes_x4"
lef   = "views/serdes_x4.lef"
lib   = { slow = "views/serdes_x4_ss.lib", typical = "views/serdes_x4_tt.lib", fast = "views/serdes_x4_ff.lib" }
model = ["tb/xeng_phy_pkg.sv", "sim/serdes_x4.sv"]

# Layout
[files]
synth = "build/corr-flow/xeng_corr_synth.v"
def   = "build/corr-flow/results/asap7/xeng_corr/spare/6_final.def"
gds   = "build/corr-flow/results/asap7/xeng_corr/spare/6_final.gds"

# Placement, ports, pin shapes and outline of release 1.3, whose layouts are
# built again from its commit (release/release.mk)
[frozen]
start  = "build/release-1.3/build/corr-flow/results/asap7/xeng_corr/base/6_final.def"
keep   = ["placement", "ports", "pins", "outline"]
reason = "release 1.4 adds spare cells and their scan-input hold buffers to release 1.3's routed layout and moves, resizes and removes none of its cells"
# The fillers that stood where the new cells stand were removed; the
# placement check does not count fill cells, and an except entry that
# matches no change fails, so they are listed in doc/spares instead.

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition has no reset synchronizer or test mux to bypass; the port keeps one scan interface for every level"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Timing
[[mode]]
name = "func"
sdc  = ["constraints/xeng_corr/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xeng_corr/shift.sdc"]

# Port budgets: 60% of the period on the top's side of every port, each
# port driven by a buffer of the top and loading one register there
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# Power
# The specification takes 5 mW for each accumulator macro. The kit's Liberty
# view gives 5.86 to 5.87 mW on the workload, and sign-off takes no negative
# difference, so the drop is judged at the view's own power, above the
# specified figure.

# ---------------------------------------------------------------------------
# Generated files and planted faults
# ---------------------------------------------------------------------------
# Committed generated files against the copies that make rebuilt-views,
# rebuilt-corr-image and rebuilt-spares write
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
committed = "doc/images/xeng_corr_routed.png"
built     = "build/rebuilt/images/xeng_corr_routed.png"

[[rebuilt]]
committed = "doc/spares/xeng_corr_spares.csv"
built     = "build/rebuilt/spares/xeng_corr_spares.csv"

[[rebuilt]]
committed = "doc/spares/xeng_corr_removed_fillers.txt"
built     = "build/rebuilt/spares/xeng_corr_removed_fillers.txt"

# Faults of the own checks, each planted in sign-off's copy of the project
# by the script that the check's -bad target uses. Each command runs on
# existing results and never starts synthesis or the layout flow.
[[fault]]
name    = "scan_chain_cut"
build   = "python3 checks/scan_faults.py build/corr-flow/results/asap7/xeng_corr/spare/6_final.v --top xeng_corr --chains 4 --cut build/corr-flow/results/asap7/xeng_corr/spare/6_final.v"
command = "make check-scan"
says    = "scan chains: FAIL"
needs   = ["build/corr-flow/results/asap7/xeng_corr/spare/6_final.v"]

[[fault]]
name    = "scan_chains_crossed"
build   = "python3 checks/scan_faults.py build/corr-flow/results/asap7/xeng_corr/spare/6_final.v --top xeng_corr --chains 4 --crossed build/corr-flow/results/asap7/xeng_corr/spare/6_final.v"
command = "make check-scan"
says    = "scan chains: FAIL"
needs   = ["build/corr-flow/results/asap7/xeng_corr/spare/6_final.v"]

[[fault]]
name    = "floorplan_pin_macro_chain"
build   = "make plant-fault FAULT_SCRIPT=tests/faults/corr_floorplan.tcl FAULT_INPUT=build/corr-flow/results/asap7/xeng_corr/spare/6_final.odb FAULT_OUTPUT=build/corr-flow/results/asap7/xeng_corr/spare/6_final.odb"
command = "make corr-final-check"
says    = "floorplan check: FAIL (5 targets)"
needs   = ["build/corr-flow/results/asap7/xeng_corr/spare/6_final.odb"]

[[fault]]
name    = "equivalence_gate_changed"
build   = "make plant-fault FAULT_SCRIPT=tests/faults/swap_gate.tcl FAULT_INPUT=build/corr-flow/results/asap7/xeng_corr/base/3_3_place_gp.odb FAULT_OUTPUT=build/corr-flow/results/asap7/xeng_corr/base/3_3_place_gp.odb"
command = "make corr-equiv-check"
says    = "equivalence: FAIL, not equal"
needs   = ["build/corr-flow/results/asap7/xeng_corr/base/3_3_place_gp.odb",
           "build/corr-flow/xeng_corr_stages/adders.v", "build/corr-flow/xeng_corr_stages/cells.v",
           "build/corr-flow/xeng_corr_stages/mapped.v", "build/corr-flow/xeng_corr_stages/sized.v"]
