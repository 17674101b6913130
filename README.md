# Kasai-XENG

Kasai-XENG is the X-engine and corner turn of a 32-input FX radio correlator
in ASAP7 at 1.0625 GHz (941 ps). The top level, `xeng_top`, receives
digitizer packets from a black-box four-lane SerDes PHY, turns them from
time-major to channel-major order in eight corner-turn banks, and feeds four
hardened correlation partitions, `xeng_corr`. Each partition forms the 528
distinct products of the 32 inputs for one channel at a time with a 4 x 4 tile
of complex multiply-accumulates and eight accumulator macros. The top merges
the four dump streams into one transmit frame per round. Control and status
are on an APB port in its own clock domain.

This is **release 1.2**. It recovers area. In release 1.1 the partition stood
its eight accumulator macros four high and was 56.538 x 137.16 um, which made
the top 393.12 x 261.36 um (102,746 um2) while the row of partitions filled
only two thirds of its width. Release 1.2 stands the macros three high, six
in two columns and the middle two stacked on the centre line, which makes the
partition 75.168 x 103.14 um (382 rows) at the same area. The top around it
is 341.28 x 226.80 um = 77,402 um2, 25% smaller and within the goal of at
most 80,000 um2. Function, RTL, ports and their order, and every other target
are release 1.1's. Both levels are laid out again from the floorplan, and the
top is no longer an ECO (`doc/specification.rst`, Sections 8 and 14).

Release 1.1 (commit 682cc9f) stays buildable: `make release-1.1` clones it,
builds it, release 1.0 included, and checks it against its release run's
checksums (`release/release-1.1.sha256`). Its layouts are the reference of
sign-off's frozen check, which keeps the ports and pin order of both levels.

Both levels of release 1.2 give **SIGNOFF PASS** in the release run, `make
signoff THREADS=4 SIGNOFF_ARGS=--release` on a clean clone of commit 8af3b69
with an empty build folder: the partition in run c15 and the top in run t19,
with the lock, the goals and every recorded figure within 2% of runs c14
and t18, whose DEFs they repeat bit for bit. The same run built release 1.1
again from its commit and matched its checksums. Every check of the project's
own passed in it (run f16) except the hand-off timing check, which failed on
3 of its 24 figures. Two of them compared `tu_sync` at two different
launches, a fault of the check that commit 6d28eef fixes. The third, the
top's shift setup at SS, is 0.53 ps off sign-off's against the check's
0.5 ps, and it stays a listed miss (run f17, the fixed check on the working
build, whose DEFs are the release run's). Only SIGNOFF PASS from the
installed `signoff` command counts as signed off.

![Routed xeng_top, 341.3 x 226.8 um](doc/images/xeng_top_routed.png)

*Routed top `xeng_top` of release 1.2 (run t18): PHY centred on the north
edge, the two corner-turn sets of four banks on either side of it, the four
partitions in one row along the south edge. The routed partition is shown in
`doc/images/xeng_corr_routed.png` (run c14).*

## Targets and results

Every figure of the top and of the flat design comes from runs t18 and f15
on commit 652e9d0, and the partition's from run c14 on commit 2534542. The
release runs c15, t19 and f16 on commit 8af3b69 repeat them, with
bit-identical DEFs and every recorded figure within 2%. `runs/runs.rst` lists the runs, and
`runs/c13-t19-release-1.2.rst` compares release 1.2 with release 1.1 figure
by figure. The limits are the specification's (`signoff/*.limits.toml`).
Paths through the accumulator macros and the corner-turn banks rest on
typical-only timing views, and the banks' power on the specification's 9 mW a
macro, so those slacks and the power and IR figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV | 941 ps | flat +30.2 ps (`tu_sync` from the chip's launch); partition +105.6 ps and top +54.1 ps in sign-off | f15, c14, t18 |
| Hold at SS and FF, both modes | 0 ps | flat +15.6 ps at FF; partition +15.9 ps and top +17.5 ps in sign-off | f15, c14, t18 |
| Shift mode (10 ns), flat, `scan_en` timed | met | setup +3,700.3 ps at SS (`scan_en` to a partition's clock gate), hold +16.0 ps at FF; `scan_en` hold +90.6 ps SS, +28.8 ps FF | f15 |
| Throughput, workload run | at least 106.0 Msamples/s | 106.17 Msamples/s | c14, t18 |
| Insertion delay, flat | at most 595 ps | 523.3 ps SS, 387.6 ps TT, 313.2 ps FF | f15 |
| Skew, flat | at most 100 ps | 58.9 ps SS, 49.2 ps TT, 58.3 ps FF | f15 |
| PHY clock-pin lead over its registers | 140 to 340 ps at every corner | 298.9 to 321.4 ps SS, 230.4 to 245.6 ps TT, 191.6 to 202.8 ps FF | f15 |
| tu_sync from the chip's launch | setup and hold met | SS (launch 595 ps) +30.2 / +282.1 ps, FF (launch 282 ps) +304.3 / +64.6 ps | f15 |
| Static IR drop, core rails (banks at 9 mW, accumulator macros at their view's 5.86 mW) | 1% partition, 2% top | partition 0.72% VDD, 0.51% VSS; top 1.18% VDD (`u_corr3`), 1.72% VSS (`u_corr2`) | c14, t18 |
| Static IR drop, VDDA at 60 mA | 2% | 1.29% (9.04 mV), the project's own check | f15 |
| Power on the workload, TT | none | partition 54.9 mW, top with partitions 297.0 mW | c14, t18 |
| Partition outline | one rectangle, 54%, pins north, M1-M6; goal 7,755 um2 | 75.168 x 103.14 um = 7,752.83 um2, 382 rows, macros three high with the middle two stacked, 56.4% at the end, pins north, M1-M6 | c14 |
| Top outline | about 3:2, PHY centred north, pins west, M1-M7, channels at most 12 um; goal 80,000 um2 | 341.28 x 226.80 um = 77,402.3 um2 (1.505), channels 10.8 um | t18 |
| Ports and pin order | release 1.1's at both levels | sign-off's frozen check against release 1.1's routed DEFs: 0 changes at both levels | c14, t18 |
| SLVT share | at most 28% of cells | partition 5.89%, top's own cells 9.40%, flat 7.27% | f15 |
| Cells (ceilings) | 50,000 partition, 28,000 top | 9,717 partition, 8,955 top at synthesis | c14, t18 |
| Line and branch coverage, all runs | at least 90% each | 100% / 100% at both levels | c14, t18 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 29 of 30 and 18 of 20, top 29 of 30 and 19 of 20 | c14, t18 |
| Full scan | every flop, at most 1,500 per chain | 20 chains, 65 to 1,064 flops, shifted end to end; the 9 reset-synchronizer flops have no scan twin | f15 |
| DRC, LVS | no error class beyond a stock block's | pass at both levels, and the router's reports of both levels list no violation | c14, t18 |
| Hand-off timing from the hand-off folder alone | sign-off's figures within 0.5 ps, flat within 0.5 ps | 23 of 24 figures within 0.5 ps; the top's shift setup at SS is 0.53 ps off (3,697.88 against 3,698.41 ps), **FAIL** | f16, f17 |

## Status

Closed:

- specification, interface, review table and integration notes (`doc/`),
  with the change of release 1.2, its derivations and its results;
- reference model and generated vector cases (`model/`, `tests/cases/`);
- RTL of both levels and the testbench's twelve runs, unchanged from release
  1.1, passing at both levels on the RTL and the netlists, with mutants and
  coverage within the bars;
- the partition of release 1.2: 382 rows, macros three high with the middle
  two stacked, chosen on the accumulate loop's slack at global route over
  the arrangement back to back (run c12), SIGNOFF PASS (run c14);
- the top of release 1.2 laid out afresh: the clock trunk 1 um below the PHY
  keep-out, each bank fed through a feed buffer chosen within a 200 ps input
  edge, the PHY lead set on its binding margins, the scan ports in the
  crossing, M8 straps every 4.8 um a net, 1.4 um wide and 1.0 um apart, hold
  repaired with 20 ps in hand and 40 ps on every scan input, SIGNOFF PASS
  (run t18);
- the spacing of the top's M8 supply straps: they stood 0.8 um apart, under
  the kit's 1.0 um for M8 wires 1 um and wider, in a rule that sign-off does
  not judge, and only the router reported it; they are now 1.4 um wide with
  1.0 um between them at the same pitch, and the router reports no
  violation (run t18);
- floorplan checks with a middle-macro target in the partition and a west-end
  target in the top, and the placed partition's checks in continuous
  integration, which apply the rule that macro pins face the core's centre
  to the columns only and report the keep-out at global placement without
  judging it;
- the project's own checks on the layouts of release 1.2 (run f15): flat
  timing in both modes at SS, TT and FF, insertion, skew, PHY balance,
  tu_sync from the chip's launch, scan shift through every chain, the reset
  check, the SLVT share and the VDDA drop at 60 mA;
- release 1.1, rebuilt by `make release-1.1` with release 1.0 through it and
  checked against its release run's checksums;
- the release run of release 1.2 from a clean clone of commit 8af3b69: SIGNOFF
  PASS at both levels (runs c15 and t19), the project's own checks (run f16)
  and the hand-off views of both levels.

Open:

- the hand-off timing check, which fails on one of its 24 figures: the
  top's shift setup at SS from the hand-off folder is 0.53 ps under
  sign-off's, over the check's 0.5 ps, because the hand-off's resolved mean
  clock arrival, from which the port budgets count, is 0.55 ps later than
  sign-off's (runs f16 and f17);
- hold repair that costs no setup: the layout flow's hold repair may take a
  path's setup slack down to zero, and in run t18 it put two hold buffers on
  the top's worst setup path and two on `tu_sync` (see the weaknesses
  below); a setup margin for hold repair has not been tried.

Known weaknesses:

- the PHY clock-pin lead keeps 18.6 ps to the top of its window at SS, less
  than release 1.1's 20.9 ps, and 51.6 ps to the bottom at FF (run f15); the
  clock step balanced its estimate at 26 and 24 ps on placement parasitics,
  but the latest facing register leads about 11 ps more than the mean that
  the step logs, and routing moved the lead at FF up by about 27 ps, so the
  lead did not move nearer the window's middle at SS;
- the worst flat setup is `tu_sync` from the chip's launch, +30.2 ps at SS,
  1.0 ps under release 1.1's worst flat setup; the top's hold repair put two hold buffers on
  that path and two on the top's own worst path (+54.1 ps, to
  `u_merge.tx_data[20]`), which is 23.2 ps under release 1.1's top;
- sign-off's IR check draws each partition's current at the partition's
  centre node, so the top's drop inside a partition is that of one central
  load; the drops of the two levels add to at most 1.90% on VDD and 2.23% on
  VSS of the 3% of each core rail;
- the 5,332 hold buffers on the top's scan inputs add cells and 389 um2 of
  area and toggle in `func` too; sign-off's power check counts them;
- hold margins at FF are +15.9 ps in the partition, +17.5 ps in the top and
  +15.6 ps flat; routing took up to 19 ps from the shift paths after global
  route, which is why the scan inputs keep 40 ps;
- sign-off's rule check does not judge the M8 spacing rule, so only the
  router's report shows that the top's supply straps keep it;
- the four-edge bound from bank read to partition input register is held by
  an RTL assertion in every run; on the netlists it rests on their proved
  equivalence with the RTL, because sign-off's design check bars a bench that
  reaches inside the design, and the bench's port checks do not see one
  extra cycle on that path;
- hold on tu_sync at FF is checked against a launch at 282 ps, the chip's
  595 ps scaled like the top's own fastest branch; a chip tree that is
  relatively faster at FF is not covered;
- the macros have typical-only views; the accumulator macros' power is their
  view's 5.86 mW, above the specified 5 mW, because sign-off takes no
  negative adjustment, and the banks' is the specified 9 mW added over their
  view; the VDDA drop models the PHY as one load at its centre;
- the stacked arrangement was chosen at global route; the arrangement back
  to back was never routed, so no routed figure compares the two;
- no register shows the STATION copy's valid flag; software knows that the
  core has the number from the end of its write, and receivers read the
  flag;
- that no STATION request rises while `STATE.core_in_reset` is 1 rests on
  the RTL's load condition and is not asserted in the bench, which sees the
  ports alone;
- surviving mutants, within the bars (runs c14 and t18): at the partition an
  accumulator read enable held on, which only adds reads that nothing uses,
  the reset of the dump-valid output register, whose one stale cycle falls
  while the top is in reset too, and the valid qualifier of the last beat,
  which the rule of consecutive beats makes redundant; at the top the same
  read enable and the write of the second entry of the merge's header queue
  (rtl/xeng_tx_merge.sv line 137): rounds alternate with the queue's tail,
  so that entry always holds round 1, and a mutant that never writes it
  differs only where its power-up value is 0. The round bit is redundant with
  the queue index there, which is a weakness of the RTL.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the reference model's
unit tests, sign-off's function checks (lock, design, bench, coverage,
mutants) at both levels, the partition through global placement with its hard-rule,
floorplan and scan checks, equivalence of the placed netlist with the RTL, and
sign-off's early checks of both levels. It takes about ten minutes.

`make signoff` rebuilds the partition from the sources to GDS and the top of
release 1.2 from its synthesis to GDS, builds release 1.1 beside them from its
own commit (`make release-1.1`, which builds release 1.0 through it), runs
the sign-off command on each level, then the project's own checks (`make
checks`), gathers the hand-off views in `build/handoff/` (`make handoff`) and
times them on their own (`make check-handoff`); `SIGNOFF_ARGS=--release`
applies the release bars, and `SIGNOFF_ARGS=--record` writes the figures to
`runs/signoff.csv`. At eight threads the layout of the partition takes
1.2 minutes and that of the top 3.2 minutes (runs c14 and t18); the release
run of release 1.1 took 79 minutes on 15 cores. Each layout stage reruns only
when the contents of its inputs change. `make corr-compare`, `make
corr-compare-cts` and `make corr-compare-grt` build the two arrangements of
the partition's middle macros as variants of their own and compare them.
`build/` is a link to a folder outside the checkout, made by hand.

Required tools: the installed `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts for ASAP7 in `/opt/orfs/flow`, OpenROAD,
OpenSTA, KLayout and Verilator. `tools/` holds everything that is specific to
a tool; the synthesis, layout, simulation and equivalence tools, their
versions and which tool runs each step are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `sim/` | testbench, PHY and macro simulation models |
| `model/`, `tests/cases/` | reference model and its generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock and check scripts per level, and the comparison of the middle-macro arrangements |
| `release/` | the rebuild of release 1.1 and its checksums |
| `checks/` | the project's own checks |
| `views/` | PHY views and their generator |
| `designs/` | design descriptions of both levels: sources and clocks |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, review table, integration notes, layout pictures |
| `runs/` | run table, run records and recorded sign-off figures |
| `tests/faults/` | planted faults of the project's own checks |
| `tools/` | tool-specific files: make include, synthesis script, equivalence job, versions and the tool of each step |
