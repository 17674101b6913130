.. ---------------------------------------------------------------------------
.. runs.rst: table of layout runs and their figures
.. ---------------------------------------------------------------------------

====
Runs
====

Each run of the layout flow that decided something is listed below, with the
commit whose files it ran and the record that explains it. Slack is at the SS
corner for setup and at the worst corner for hold, in ps. Placement figures
use placement parasitics and ideal clocks. Routed figures use extracted
parasitics and propagated clocks, one corner per session. Area is the standard
cells' and macros' area over the core, as the flow reports it.

The following table lists the runs.

===== ========= ======= ================ ======== ========= =============== ======== ======= ================
Run   Level     Commit  Stage            WNS      TNS       Hold            Overflow DRC     Area
===== ========= ======= ================ ======== ========= =============== ======== ======= ================
c1    xeng_corr 52385fb global place     +80.2    0         not timed       not run  not run 3,961 um2, 54.0%
c2    xeng_corr bc3f2dc detailed route   +29.6    0         +9.8 FF         0        0       56.4% final
t1    xeng_top  f5c3246 detailed place   -335.7   -11,972.7 not timed       not run  not run 3.6% of rows
t2    xeng_top  c4ab604 detailed place   +47.9    0         not timed       not run  not run 2,895 um2, 6.2%
t3    xeng_top  b419d12 detailed route   +95.3    0         +11.7 FF        0        0       not recorded
c3    xeng_corr bd50f79 sign-off         +36.5    0         +8.3            0        0       56.4% final
t4    xeng_top  9227cb3 detailed route   +106.0   0         +9.8 FF         6 edges  0       3,547 um2 cells
f1    flat      2b92096 routed, flat     +29.6    0         +9.8 FF         n/a      n/a     n/a
f2    flat      9227cb3 routed, flat     +29.6    0         +9.8 FF         n/a      n/a     n/a
c4    xeng_corr 93ca6b3 sign-off         +36.5    0         +8.3            0        0       56.4% final
t5    xeng_top  93ca6b3 sign-off         +115.4   0         +2.3            2 edges  0       3,115 um2 cells
t6    xeng_top  93ca6b3 sign-off         +115.4   0         +2.3            2 edges  0       3,115 um2 cells
f3    flat      93ca6b3 routed, flat     +29.6    0         +7.7 FF         n/a      n/a     n/a
f4    flat      29a0faa routed, flat     +29.6    0         +7.7 FF         n/a      n/a     n/a
f5    flat      4ea342b routed, flat     +29.6    0         +7.7 FF         n/a      n/a     n/a
c5    xeng_corr 222f908 sign-off         +36.5    0         +8.3            0        0       56.4% final
t7    xeng_top  222f908 sign-off         +95.5    0         +4.5            6 edges  0       3,188 um2 cells
f6    flat      222f908 routed, flat     +29.6    0         +4.0 FF         n/a      n/a     n/a
c6    xeng_corr aa0d2c8 sign-off         +36.5    0         +8.3            0        0       56.4% final
t8    xeng_top  aa0d2c8 sign-off         +95.5    0         +4.5            6 edges  0       3,188 um2 cells
f7    flat      aa0d2c8 routed, flat     +29.6    0         +4.0 FF         n/a      n/a     n/a
c7    xeng_corr 4edd028 sign-off, FAIL   +31.2    0         +9.8 FF         0        0       1,865 um2 cells
t9    xeng_top  4edd028 sign-off, FAIL   +81.8    0         +3.4 FF         7 edges  0       3,201 um2 cells
f8    flat      4edd028 routed, flat     +22.5    0         +6.4 FF         n/a      n/a     n/a
c8    xeng_corr c56ee23 sign-off, FAIL   +31.2    0         +9.8 FF         0        0       1,865 um2 cells
t10   xeng_top  c56ee23 sign-off, FAIL   +81.8    0         +3.4 FF         7 edges  0       3,201 um2 cells
f9    flat      c56ee23 routed, flat     +31.2    0         +3.4 FF         n/a      n/a     n/a
c9    xeng_corr 19923db release          +31.2    0         +9.8 FF         0        0       1,865 um2 cells
t11   xeng_top  19923db release          +81.8    0         +3.4 FF         7 edges  0       3,201 um2 cells
f10   flat      19923db routed, flat     +31.2    0         +3.4 FF         n/a      n/a     n/a
t12   xeng_top  749ba21 ECO, FAIL        +77.3    0         +3.3 FF         0 new    0       3,231 um2 cells
f11   flat      749ba21 routed, flat     +31.2    0         +3.3 FF         n/a      n/a     n/a
c10   xeng_corr 749ba21 sign-off         +31.2    0         +9.8 FF         0        0       1,865 um2 cells
t13   xeng_top  749ba21 ECO sign-off     +77.3    0         +3.3 FF         0 new    0       3,231 um2 cells
c11   xeng_corr 682cc9f release          +31.2    0         +9.8 FF         0        0       1,865 um2 cells
t14   xeng_top  682cc9f release          +77.3    0         +3.3 FF         0 new    0       3,231 um2 cells
f12   flat      682cc9f routed, flat     +31.2    0         +3.3 FF         n/a      n/a     n/a
c12   xeng_corr 3431f77 global route     +93.0    0         not timed       1 edge   not run not recorded
c13   xeng_corr a5d49ba sign-off, FAIL   +105.6   0         +15.9 FF        0        0       1,874 um2 cells
t15   xeng_top  f96e2b1 sign-off, FAIL   +87.6    0         +14.7 FF        3 edges  0       3,224 um2 cells
c14   xeng_corr 2534542 sign-off         +105.6   0         +15.9 FF        0        0       1,874 um2 cells
t16   xeng_top  2534542 sign-off, FAIL   +57.9    0         +1.6 FF         1 edge   0       3,241 um2 cells
f13   flat      2534542 routed, flat     +57.6    0         +1.5 FF         n/a      n/a     n/a
t17   xeng_top  c1bde70 sign-off         +101.3   0         +18.0 FF        6 edges  0       3,546 um2 cells
f14   flat      8cfeac7 routed, flat     +75.9    0         +15.6 FF        n/a      n/a     n/a
t18   xeng_top  652e9d0 sign-off         +54.1    0         +17.5 FF        5 edges  0       3,660 um2 cells
f15   flat      652e9d0 routed, flat     +30.2    0         +15.6 FF        n/a      n/a     n/a
c15   xeng_corr 8af3b69 release          +105.6   0         +15.9 FF        0        0       1,874 um2 cells
t19   xeng_top  8af3b69 release          +54.1    0         +17.5 FF        5 edges  0       3,660 um2 cells
f16   flat      8af3b69 release, FAIL    +30.2    0         +15.6 FF        n/a      n/a     n/a
f17   flat      6d28eef hand-off, FAIL   +30.2    0         +15.6 FF        n/a      n/a     n/a
f18   flat      93910e5 hand-off         +30.2    0         +15.6 FF        n/a      n/a     n/a
t20   xeng_top  5280f9b sign-off         +145.0   0         +17.3 FF        2 edges  0       3,644 um2 cells
f19   flat      b972db9 hand-off, FAIL   +44.1    0         +15.6 FF        n/a      n/a     n/a
f20   flat      a432df4 routed, flat     +44.2    0         +15.9 FF        n/a      n/a     n/a
c16   xeng_corr a432df4 release          +105.6   0         +15.9 FF        0        0       1,874 um2 cells
t21   xeng_top  a432df4 release          +145.0   0         +17.3 FF        2 edges  0       3,644 um2 cells
f21   flat      a432df4 release          +44.2    0         +15.9 FF        n/a      n/a     n/a
c17   xeng_corr a432df4 at 833 ps, FAIL  -2.4     -2.4      +15.9 FF        0        0       1,874 um2 cells
t22   xeng_top  a432df4 at 833 ps, FAIL  +37.0    0         +17.3 FF        2 edges  0       3,644 um2 cells
f22   flat      a432df4 at 833 ps, FAIL  -63.8    -73.4     +15.9 FF        n/a      n/a     n/a
c18   xeng_corr 49de0e9 slack, FAIL      +85.8    0         +15.3 FF        0        0       not recorded
c19   xeng_corr 9b2499e sign-off         +20.6    0         +18.0 FF        0        0       1,878 um2 cells
t23   xeng_top  9b2499e slack, IR        +85.7    0         +17.6 FF        8 edges  0       not recorded
f23   flat      9b2499e routed, flat     +7.7     0         +17.6 FF        n/a      n/a     n/a
t24   xeng_top  1c0fee0 sign-off, OPEN   +99.8    0         +16.8 FF        9 edges  0       3,605 um2 cells
f24   flat      c320521 routed, flat     +20.6    0         +16.8 FF        n/a      n/a     n/a
c20   xeng_corr c320521 release          +20.6    0         +18.0 FF        0        0       1,878 um2 cells
t25   xeng_top  c320521 release, FAIL    +99.8    0         +16.8 FF        9 edges  0       3,605 um2 cells
f25   flat      c320521 release          +20.6    0         +16.8 FF        n/a      n/a     n/a
c21   xeng_corr 8dce8b0 sign-off, FAIL   +20.6    0         +18.0 FF        0        0       1,878 um2 cells
t26   xeng_top  8dce8b0 sign-off, FAIL   +99.8    0         +16.8 FF        9 edges  0       3,605 um2 cells
f26   flat      8dce8b0 routed, flat     +20.6    0         +16.8 FF        n/a      n/a     n/a
c22   xeng_corr 08a0f15 release          +20.6    0         +18.0 FF        0        0       1,878 um2 cells
t27   xeng_top  08a0f15 release          +99.8    0         +16.8 FF        9 edges  0       3,605 um2 cells
f27   flat      08a0f15 release          +20.6    0         +16.8 FF        n/a      n/a     n/a
c23   xeng_corr 4cd0380 spares, 6 ps     +20.6    0         +9.4 FF         0        0       1,898 um2 cells
t28   xeng_top  4cd0380 stopped          not read not read  not read        9 edges  not run 3,642 um2 cells
c24   xeng_corr 93bd093 spares, sign-off +20.6    0         +18.1 FF        0        0       1,899 um2 cells
t29   xeng_top  93bd093 spares, sign-off +99.5    0         +16.3 FF        9 edges  0       3,643 um2 cells
f29   flat      2e514b7 routed, flat     +20.6    0         +16.3 FF        n/a      n/a     n/a
c25   xeng_corr bcd4efe release          +20.6    0         +18.1 FF        0        0       1,899 um2 cells
t30   xeng_top  bcd4efe release          +99.5    0         +16.3 FF        9 edges  0       3,643 um2 cells
f30   flat      bcd4efe release          +20.6    0         +16.3 FF        n/a      n/a     n/a
c26   xeng_corr 54b8880 sign-off         +20.6    0         +18.1 FF        0        0       1,899 um2 cells
t31   xeng_top  54b8880 sign-off         +90.9    0         +11.8 FF        10 edges 0       3,486 um2 cells
f31   flat      54b8880 routed, flat     +20.6    0         +11.8 FF        n/a      n/a     n/a
===== ========= ======= ================ ======== ========= =============== ======== ======= ================

Records: ``c1-partition-placement.rst``, ``c2-partition-route.rst``,
``t1-top-placement.rst``, ``t2-top-placement.rst``, ``t3-top-route.rst``,
``c3-partition-signoff.rst``, ``t4-top-scan.rst``, ``t5-top-signoff.rst``
(runs t5 and t6), ``rtl-freeze.rst`` (the RTL freeze),
``c5-t7-clean-signoff.rst`` (runs c5 to c6, t7 to t8 and f6 to f7:
``make signoff`` from a clean checkout), ``c7-c9-release.rst`` (runs c7 to
c9, t9 to t11 and f8 to f10: the kit's accumulator view, ``scan_en`` timed,
and release 1.0 from a clean checkout), ``t12-t14-release-1.1.rst`` (runs
t12 to t14, c10 to c11 and f11 to f12: the ECO of release 1.1 on release
1.0's routed top, and release 1.1 from a clean checkout),
``c12-partition-arrangements.rst`` (run c12: the two arrangements of the
partition's middle macros), ``c13-t19-release-1.2.rst`` (runs c13 to c15,
t15 to t19 and f13 to f16: the layouts of release 1.2, the M8 pitch and
spacing, the banks' feeds and the scan inputs' hold),
``f18-t21-release-1.2-closing.rst`` (runs f18 to f21, t20 to t21 and c16:
the hand-off's constraint resolution, the top's setup margin for hold
repair, the PHY lead from late arrivals, and the release run of release
1.2), ``c17-t25-release-1.3.rst`` (runs c17 to c20, t22 to t25 and f22 to
f25: the 1.2 GHz grade), ``p1-t26-bench-periods.rst`` (runs p1 to p2, c21,
t26 and f26: the testbench at any core period), ``c22-t27-release-1.3-run.rst``
(runs c22, t27, f27 and f28: the release run of release 1.3),
``c23-t29-release-1.4.rst`` (runs c23 to c25, t28 to t30 and f29 to f30:
release 1.4's spare cells and its release run),
``c26-t31-snapshot-handshake.rst`` (runs p3, c26, t31 and f31: the snapshot
handshake's change, with the top laid out again).

Rows c17, t22 and f22 are release 1.2's layouts of runs c14 and t20, timed
at 833 ps with the constraints of commit 9b2499e: sign-off's slack check
alone at each level and the flat check. Row t22 also misses the minimum
period at each partition's clock pin by 6.8 ps, which release 1.2's abstract
states. Rows c18, t23 and f23 ran on files between the commits named and
the next one: c18 before the partition's pins were placed from release
1.2's DEF, t23 before the capture register of ``tu_sync`` was kept from
repair and the routed ECO stage, with sign-off's slack, power and IR checks
alone. Row t24 is OPEN on the five rows of the testbench's STATION run and
passes every other check. Rows c20, t25 and f25 are the release run of
release 1.3 on commit c320521, whose layouts repeat runs c19 and t24 bit for
bit; the top fails there on the same five rows, since a release admits no
open row. Rows c21, t26 and f26 are ``make signoff`` on commit 8dce8b0,
whose testbench reaches its STATION goal at 833 ps, on the layouts of runs
c19 and t24, rebuilt to the same bytes. Both levels pass every check but
the lock, because the testbench differs from its locked copy, and the top's
level check with it. Runs p1 and p2 are the testbench's runs at 0.80,
0.833, 0.941 and 1.00 ns before and after the change; they have no layout
and no row, and neither has run p3, the same runs on commit 2f9725c. Rows c22, t27 and f27 are the release run of release 1.3 on
commit 08a0f15, with the locked testbench equal to the one of commit
8dce8b0: SIGNOFF PASS at both levels, every own check passing, and the DEFs
of runs c19 and t24 byte for byte. Run f28 is the project's proof of the
partition's final netlist, added after the release run and made on a
database equal to it; it has no row.

Run c12 compared two arrangements of the partition's middle macros to global
route, and its row gives the stacked arrangement's figures at SS with
propagated clocks. Run t15 signed off the layout of commit f96e2b1, with the
M8 straps every 9.6 um a net. The DRC figures of runs t16 to t18 are
sign-off's judged violations. The router's report of the layouts of runs t16
and t17 lists 130 spacing violations between the ``VDD`` and ``VSS`` straps
on M8, whose rule sign-off counts among those that stock blocks break, and
that of run t18 lists none. Run t17 passed sign-off and is superseded by run
t18, whose M8 straps keep the kit's spacing, and run f14 by run f15
(``c13-t19-release-1.2.rst``). Rows c15, t19 and f16 are the release run of
release 1.2 on commit 8af3b69, which failed only on the hand-off timing
check, and row f17 is that check, fixed for ``tu_sync``, on the working
build, where one figure still misses by 0.03 ps. Row f18 is the hand-off
check with the constraints resolved from each level's LEFs, on the same
layouts, where all 24 figures agree. Run t20 signed off the top with the
repair's setup margin and the PHY lead read from late arrivals, and run f19
is the project's own checks on the layouts of runs c14 and t20, where the
hand-off check missed one flat figure, timed in the layout tool. Run f20
repeats them with flat timing in OpenSTA, and rows c16, t21 and f21 are the
release run of release 1.2 on commit a432df4, which passed.

Run f8 read the flow's SPEF and the top's constraints flat; runs f9 and f10
read sign-off's parasitics of both levels and the top's constraints resolved
at the top level, and their figures are not comparable with f8's.

Run f4 is the flat check of commit 29a0faa on the layouts of runs c4 and t6,
which adds the FF check of ``tu_sync`` from the chip's launch at 282 ps
(specification, Section 7.2): ``tu_sync`` setup and hold +70.2 and +250.5 ps
at SS (launch at 595 ps), +251.6 and +55.0 ps at TT (mean arrival), +316.7
and +49.3 ps at FF (launch at 282 ps). Every other figure equals run f3's.

Run f5 is the flat check of commit 4ea342b on the same layouts, which adds
shift mode at SS and FF: setup +4,271.9 ps and hold +17.3 ps at SS, +4,882.8
and +7.7 ps at FF. The functional figures equal run f4's.
