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
top is no longer an ECO (`doc/specification.rst`, Sections 8 and 14). The
top's hold repair keeps a setup margin of 75 ps, so that hold buffers go on
no path that binds setup, and its PHY clock-pin lead is balanced on the late
arrivals by which the lead window is judged (Sections 10 and 6.2).

Release 1.1 (commit 682cc9f) stays buildable: `make release-1.1` clones it,
builds it, release 1.0 included, and checks it against its release run's
checksums (`release/release-1.1.sha256`). Its layouts are the reference of
sign-off's frozen check, which keeps the ports and pin order of both levels.

Both levels of release 1.2 give **SIGNOFF PASS** in the release run, `make
signoff THREADS=4 SIGNOFF_ARGS=--release` on a clean clone of commit a432df4
with an empty build folder: the partition in run c16 and the top in run t21,
with the lock, the goals and every recorded figure within 2% of runs c14
and t20, whose DEFs they repeat bit for bit. The same run built release 1.1
again from its commit and matched its checksums, and every check of the
project's own passed in it (run f21), the hand-off timing with all 24
figures. An earlier release run, on commit 8af3b69 (runs c15, t19 and f16),
had passed sign-off at both levels and failed the hand-off timing check,
which still missed one figure by 0.03 ps once a fault of the check was
fixed (run f17). Only SIGNOFF PASS from the installed `signoff` command counts as
signed off.

![Routed xeng_top, 341.3 x 226.8 um](doc/images/xeng_top_routed.png)

*Routed top `xeng_top` of release 1.2 (run t20): PHY centred on the north
edge, the two corner-turn sets of four banks on either side of it, the four
partitions in one row along the south edge. The routed partition is shown in
`doc/images/xeng_corr_routed.png` (run c14).*

## Targets and results

Every figure of the top comes from run t20 on commit 5280f9b (sign-off
recorded in commit b972db9), those of the flat design from run f20 on
commit a432df4, and the partition's from run c14 on commit 2534542.
The release runs c16, t21 and f21 on commit a432df4 repeat them, with
bit-identical DEFs and every recorded figure within 2%. `runs/runs.rst` lists the runs,
`runs/c13-t19-release-1.2.rst` records the layouts of release 1.2, and
`runs/f18-t21-release-1.2-closing.rst` records the last changes of its hold
repair, PHY lead and hand-off timing and compares release 1.2 with release
1.1 figure by figure. The limits are the specification's (`signoff/*.limits.toml`).
Paths through the accumulator macros and the corner-turn banks rest on
typical-only timing views, and the banks' power on the specification's 9 mW a
macro, so those slacks and the power and IR figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV | 941 ps | flat +44.2 ps (`tu_sync` from the chip's launch; +105.6 ps apart from it); partition +105.6 ps and top +145.0 ps in sign-off | f20, c14, t20 |
| Hold at SS and FF, both modes | 0 ps | flat +15.9 ps at FF; partition +15.9 ps and top +17.3 ps in sign-off | f20, c14, t20 |
| Shift mode (10 ns), flat, `scan_en` timed | met | setup +3,640.1 ps at SS (`scan_en` to a partition's clock gate), hold +15.9 ps at FF; `scan_en` hold +96.8 ps SS, +36.3 ps FF | f20 |
| Throughput, workload run | at least 106.0 Msamples/s | 106.17 Msamples/s | c14, t20 |
| Insertion delay, flat | at most 595 ps | 522.0 ps SS, 387.1 ps TT, 313.0 ps FF | f20 |
| Skew, flat | at most 100 ps | 62.7 ps SS, 53.2 ps TT, 59.2 ps FF | f20 |
| PHY clock-pin lead over its registers | 140 to 340 ps at every corner | 284.0 to 308.4 ps SS, 220.9 to 240.6 ps TT, 185.4 to 202.1 ps FF: 31.6 ps under the top at SS, 45.4 ps over the bottom at FF | f20 |
| tu_sync from the chip's launch | setup and hold met | SS (launch 595 ps) +44.2 / +272.4 ps, FF (launch 282 ps) +309.1 / +59.5 ps | f20 |
| Static IR drop, core rails (banks at 9 mW, accumulator macros at their view's 5.86 mW) | 1% partition, 2% top | partition 0.72% VDD, 0.51% VSS; top 1.18% VDD (`u_corr3`), 1.72% VSS (`u_corr2`) | c14, t20 |
| Static IR drop, VDDA at 60 mA | 2% | 1.29% (9.04 mV), the project's own check | f20 |
| Power on the workload, TT | none | partition 54.9 mW, top with partitions 297.1 mW | c14, t20 |
| Partition outline | one rectangle, 54%, pins north, M1-M6; goal 7,755 um2 | 75.168 x 103.14 um = 7,752.83 um2, 382 rows, macros three high with the middle two stacked, 56.4% at the end, pins north, M1-M6 | c14 |
| Top outline | about 3:2, PHY centred north, pins west, M1-M7, channels at most 12 um; goal 80,000 um2 | 341.28 x 226.80 um = 77,402.3 um2 (1.505), channels 10.8 um | t20 |
| Ports and pin order | release 1.1's at both levels | sign-off's frozen check against release 1.1's routed DEFs: 0 changes at both levels | c14, t20 |
| SLVT share | at most 28% of cells | partition 5.89%, top's own cells 13.04%, flat 8.68% | f20 |
| Cells (ceilings) | 50,000 partition, 28,000 top | 9,717 partition, 8,955 top at synthesis | c14, t20 |
| Line and branch coverage, all runs | at least 90% each | 100% / 100% at both levels | c14, t20 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 29 of 30 and 18 of 20, top 29 of 30 and 19 of 20 | c14, t20 |
| Full scan | every flop, at most 1,500 per chain | 20 chains, 65 to 1,064 flops, shifted end to end; the 9 reset-synchronizer flops have no scan twin | f20 |
| DRC, LVS | no error class beyond a stock block's | pass at both levels, and the router's reports of both levels list no violation | c14, t20 |
| Hand-off timing from the hand-off folder alone | sign-off's figures within 0.5 ps, flat within 0.5 ps | 24 of 24 figures: each level equals sign-off's to 0.01 ps, flat within 0.03 ps | f20 |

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
  edge, the PHY lead set on its binding margins read as the window is judged
  (late arrivals at every corner), the scan ports in the crossing, M8 straps
  every 4.8 um a net, 1.4 um wide and 1.0 um apart, hold repaired with 20 ps
  in hand and 40 ps on every scan input, SIGNOFF PASS (run t20);
- hold repair that costs no setup: the top's repair keeps a setup margin of
  75 ps, so hold buffers go on no path whose setup would fall under it; the
  top's worst setup at SS is +145.0 ps, against +54.1 ps when hold buffers
  went onto its worst path (run t18) and +77.3 ps in release 1.1, for the
  same cell area and +17.3 ps of hold at FF (run t20);
- the PHY lead toward the window's middle: 31.6 ps under the window's top at
  SS and 45.4 ps over its bottom at FF, against 20.9 and 40.9 ps in release
  1.1 (run f20);
- the spacing of the top's M8 supply straps: they stood 0.8 um apart, under
  the kit's 1.0 um for M8 wires 1 um and wider, in a rule that sign-off does
  not judge, and only the router reported it; they are now 1.4 um wide with
  1.0 um between them at the same pitch, and the router reports no
  violation (runs t18 and t20);
- floorplan checks with a middle-macro target in the partition and a west-end
  target in the top, and the placed partition's checks in continuous
  integration, which apply the rule that macro pins face the core's centre
  to the columns only and report the keep-out at global placement without
  judging it;
- the project's own checks on the layouts of release 1.2 (run f20): flat
  timing in both modes at SS, TT and FF, insertion, skew, PHY balance,
  tu_sync from the chip's launch, scan shift through every chain, the reset
  check, the SLVT share, the VDDA drop at 60 mA and the hand-off timing;
- the hand-off timing check's one miss of the earlier release run (runs f16
  and f17): the hand-off resolved its constraints from the netlist alone, so
  the mean clock arrival counted the 13 clock pins of the partitions, banks
  and PHY as registers and chose another reference register than sign-off;
  resolved with each level's LEFs read, every level figure equals
  sign-off's (runs f18 and f20);
- flat timing in sign-off's timer: the flat check timed in the layout tool,
  which read one full adder's carry arc in the partition's accumulate loop
  9.4 ps slower than sign-off's timer, so the hand-off check's flat figure at
  SS was 9.7 ps off (run f19); in OpenSTA the flat figures agree with the
  hand-off's within 0.03 ps (run f20);
- release 1.1, rebuilt by `make release-1.1` with release 1.0 through it and
  checked against its release run's checksums;
- the release run of release 1.2 from a clean clone of commit a432df4:
  SIGNOFF PASS at both levels (runs c16 and t21), the project's own checks
  and the hand-off timing (run f21) and the hand-off views of both levels.

Open: nothing. The items that earlier runs left open, the hand-off timing
miss, hold repair that cost setup and the PHY lead's margin at SS, are
closed above.

Known weaknesses:

- the PHY clock-pin lead is set on placement parasitics: the step balanced
  41 and 44 ps of margin, and routing left 31.6 ps at SS and 45.4 ps at FF
  (runs t20 and f20);
- the worst flat setup is `tu_sync` from the chip's launch, +44.2 ps at SS
  (+31.2 ps in release 1.1); it carries one hold buffer inserted against the
  top's own constraints, under which it keeps +145.0 ps, so the setup margin
  of hold repair does not guard its setup from the chip's launch;
- the setup margin raised the top's SLVT share from 9.40% to 13.04% of its
  own cells (run f20), within the 28% bar;
- sign-off's IR check draws each partition's current at the partition's
  centre node, so the top's drop inside a partition is that of one central
  load; the drops of the two levels add to at most 1.90% on VDD and 2.23% on
  VSS of the 3% of each core rail;
- the 5,335 hold buffers on the top's scan inputs add cells and area and
  toggle in `func` too; sign-off's power check counts
  them;
- hold margins at FF are +15.9 ps in the partition, +17.3 ps in the top and
  +15.9 ps flat; routing took up to 19 ps from the shift paths after global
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
- surviving mutants, within the bars (runs c14 and t20): at the partition an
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
1.2 minutes and that of the top 2.3 minutes (runs c14 and t20); the release
run of release 1.1 took 79 minutes on 15 cores, and that of release 1.2 took
91 minutes (runs c16, t21 and f21). Each layout stage reruns only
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
