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
