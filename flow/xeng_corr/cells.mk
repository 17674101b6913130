# ---------------------------------------------------------------------------
# cells.mk: cells barred in the xeng_corr layout
# ---------------------------------------------------------------------------
# Read by the project's make, which passes the list to the layout flow on its
# command line, where the platform cannot overwrite it.

# The platform's list, less the HB delay cells, and DFFHQx4, which has no
# scan twin. The accumulator macros need 50 ps of hold at every input, and
# with the HB cells free, hold repair adds about 500 fewer cells there.
CORR_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* FILLERxp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJ*xp*_ASAP7* \
                 N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4*
