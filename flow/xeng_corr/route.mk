# ---------------------------------------------------------------------------
# route.mk: xeng_corr routing settings
# ---------------------------------------------------------------------------
# Read through config.mk by the layout flow only. Signals route on M2 to M6
# and the clock on M4 to M6 (config.mk and the platform).
ifneq ($(DESIGN_CONFIG),)

# The platform's own routing-layer adjustment of 0.25 stands.
export MIN_CLK_ROUTING_LAYER = M4

endif
