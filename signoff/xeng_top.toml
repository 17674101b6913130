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

# The hardened partition, from its own flow's final results
[[macro]]
name = "xeng_corr"
lef  = "build/corr-flow/abstract/xeng_corr.lef"
gds  = "build/corr-flow/results/asap7/xeng_corr/base/6_final.gds"
lib  = { slow = "build/corr-flow/abstract/xeng_corr_ss.lib", typical = "build/corr-flow/abstract/xeng_corr_tt.lib", fast = "build/corr-flow/abstract/xeng_corr_ff.lib" }

# Layout
[files]
synth = "build/top-synth/xeng_top.v"
def   = "build/top-flow/results/asap7/xeng_top/base/6_final.def"
gds   = "build/top-flow/results/asap7/xeng_top/base/6_final.gds"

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
