# ---------------------------------------------------------------------------
# all_slvt.sed: netlist with every RVT cell made SLVT
# ---------------------------------------------------------------------------
# Deliberate test bug: the SLVT share of the cell check must fail.
s/_ASAP7_75t_R /_ASAP7_75t_SL /
