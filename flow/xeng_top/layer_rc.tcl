# ---------------------------------------------------------------------------
# layer_rc.tcl: layer parasitics with the power mesh layers
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry only the power mesh. The platform gives them no
# resistance, which stops the power-grid analysis, so take the
# extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

