# ---------------------------------------------------------------------------
# layer_rc.tcl: xeng_corr layer parasitics, clock wires on M5
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, more than twice M5's 19.
# The tree is routed on M4 to M6, so it is estimated with M5's values.
set_wire_rc -clock -layer M5
