# ---------------------------------------------------------------------------
# phy_clock_early.sed: top netlist with the PHY clocked from the port
# ---------------------------------------------------------------------------
# Deliberate test bug: the PHY's clock pin is tied to the clock port, ahead
# of the tree, and the flat check's PHY lead must fail.
/^ *serdes_x4 u_phy /,/;/ s/\.clk([^)]*)/.clk(clk)/
