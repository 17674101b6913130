.. ---------------------------------------------------------------------------
.. runs.rst: table of layout runs and their figures
.. ---------------------------------------------------------------------------

====
Runs
====

Each run of the layout flow that decided something is listed below, with the
commit whose files it ran and the record that explains it. Slack is at the SS
corner for setup and at the corner named for hold, in ps. Placement figures
use placement parasitics and ideal clocks. Routed figures use extracted
parasitics and propagated clocks, one corner per session. Area is the standard
cells' and macros' area over the core, as the flow reports it.

The following table lists the runs.

===== ========= ======= ============== ======== ========= =============== ======== ======= ================
Run   Level     Commit  Stage          WNS      TNS       Hold            Overflow DRC     Area
===== ========= ======= ============== ======== ========= =============== ======== ======= ================
c1    xeng_corr 52385fb global place   +80.2    0         not timed       not run  not run 3,961 um2, 54.0%
c2    xeng_corr bc3f2dc detailed route +29.6    0         +26.5 SS, +9.8  0        0       56.4% final
                                                          FF
t1    xeng_top  f5c3246 detailed place -335.7   -11,972.7 not timed       not run  not run 3.6% of rows
t2    xeng_top  c4ab604 detailed place +47.9    0         not timed       not run  not run 2,895 um2, 6.2%
===== ========= ======= ============== ======== ========= =============== ======== ======= ================

Records: ``c1-partition-placement.rst``, ``c2-partition-route.rst``,
``t1-top-placement.rst``, ``t2-top-placement.rst``.
