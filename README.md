# Kasai-XENG

Kasai-XENG is the X-engine and corner turn of a 32-input FX radio correlator
in ASAP7 at 1.2 GHz (833 ps). The top level, `xeng_top`, receives digitizer
packets from a black-box four-lane SerDes PHY, turns them from time-major to
channel-major order in eight corner-turn banks, and feeds four hardened
correlation partitions, `xeng_corr`. Each partition forms the 528 distinct
products of the 32 inputs for one channel at a time with a 4 x 4 tile of
complex multiply-accumulates and eight accumulator macros. The top merges the
four dump streams into one transmit frame per round. Control and status are
on an APB port in its own clock domain.

This is **release 1.3**, the 1.2 GHz speed grade. It is release 1.2 closed at
833 ps as a drop-in part: both levels keep release 1.2's outlines, ports, pin
order and pin shapes, the function and RTL are release 1.2's, and every
other target stands. The testbench keeps release 1.2's tests and checks,
and its STATION plan now reaches its goal at any core period from 0.80 to
1.00 ns. The four partitions give 4 x 1,200 / 40 = 120
Msamples/s, and the workload run measures 119.93 against the grade's 119.7.
The grade changes the layouts only (`doc/specification.rst`, Section 15):

- the partition keeps release 1.2's netlist and pins, and its setup repair
  only swaps thresholds; its accumulate loop, 2.4 ps short at 833 ps on
  release 1.2's layout, has +20.6 ps at SS;
- `tu_sync` is captured beside its pin, timed in layout from the chip's
  launch (595 ps at SS, 282 ps at FF), and its delay cells are sized to the
  middle of that window in the clock step and trimmed in threshold by a
  routed ECO stage: +28.7 ps of setup at SS and +18.0 ps of hold at FF from
  the chip's launch, where release 1.2's layout missed setup by 63.8 ps;
- M7 straps every 2.7 um a net over each partition, in place of 5.4 um, keep
  the top's worst drop at 1.40% of its 2% at 329 mW, against 1.94%
  estimated with release 1.2's grid;
- the scan inputs' pre-route hold margin is set by region from the losses
  measured on release 1.2 (40 ps in the crossing and the bank band, 25 ps in
  the west end), and the routed ECO stage buffers any scan input left under
  6 ps: 4,608 scan-input hold buffers against 5,335.

Release 1.2 (commit a432df4) stays the 1.0625 GHz part at 941 ps. `make
release-1.2` clones it, builds both of its layouts and checks them against
its release run's checksums (`release/release-1.2.sha256`); its routed DEFs
are the start of sign-off's frozen check, which keeps the ports, pin shapes
and outlines of both levels. Releases 1.1 and 1.0 stay buildable through
release 1.2's own `make release-1.1`.

Release 1.3 is released. Its release run, `make signoff THREADS=4
SIGNOFF_ARGS=--release` on a clean clone of commit 08a0f15 with an empty
build folder (runs c22, t27 and f27), gave **SIGNOFF PASS** at both levels
at the release bars, with no pending row. Every one of the project's own
checks passed, the hand-off timing among them with 24 of 24 figures, the
frozen check against release 1.2 passed at both levels, and release 1.2 was
built again to its checksums in the same run. Both DEFs equal those of runs
c19 and t24, rebuilt in runs c21 and t26, byte for byte, and every figure
equals theirs (`runs/c22-t27-release-1.3-run.rst`). Only SIGNOFF PASS from
the installed `signoff` command counts as signed off.

The testbench's STATION plan had reached its coverage goal, writes that
load the transmit header's copy at the edge before, at and after a header's
`tx_sop` rise, at 941 ps only. Headers rise on a 40-edge slot grid, and at
833 ps every write it planned loaded an odd number of edges from the rise,
so the top's bench, gate-level, coverage and mutant checks failed with it
(runs t24 and t25). The plan now predicts each header's rise, places each
block of traffic on the grid and chooses the header that each write takes,
and where 40 edges are nearly whole `pclk` periods it moves the grid by a
core reset. Times in ns that name a phase are taken from the periods or
checked against their phase. Every run of the top's bench passes at 0.80,
0.833, 0.941 and 1.00 ns (run p2; CI runs them at every commit from 08a0f15 on),
where 4 of 48 failed before (run p1), and the locked copy of the testbench
now equals it.

The head of the branch differs from the release commit 08a0f15 in
documents, in `make release-1.3` with the release run's checksums
(`release/release-1.3.sha256`), and in one own check added after the
release run, the proof of the partition's final netlist (`make
check-equiv`, run f28 on databases equal to the release run's).

![Routed xeng_top, 341.3 x 226.8 um](doc/images/xeng_top_routed.png)

*Routed top `xeng_top` of release 1.3 (run t24): PHY centred on the north
edge, the two corner-turn sets of four banks on either side of it, the four
partitions in one row along the south edge. The routed partition is shown in
`doc/images/xeng_corr_routed.png` (run c19).*

## Targets and results

Each figure names the run that first made it and its commit, and the
release run of commit 08a0f15 (runs c22, t27 and f27) that repeated it: the
partition's layout figures come from run c19 on commit 9b2499e, the top's
from run t24 on commit 1c0fee0, those of the flat design and the project's
own checks from run f24 on commit c320521, and the function figures from
runs c21 and t26 on commit 8dce8b0, on the same layouts. The release run
rebuilt both layouts to the same bytes and gave every one of these figures
again. The starting figures at 833 ps are release 1.2's layouts timed at
the new period (runs c17, t22 and f22). `runs/runs.rst` lists the runs,
`runs/c17-t25-release-1.3.rst` records the grade and compares release 1.3
with release 1.2 figure by figure, `runs/p1-t26-bench-periods.rst` records
the testbench's change, and `runs/c22-t27-release-1.3-run.rst` the release
run. The limits are the specification's (`signoff/*.limits.toml`). Paths
through the accumulator macros and the corner-turn banks rest on
typical-only timing views, and the banks' power on the specification's 9
mW a macro, so those slacks and the power and IR figures are estimates.

| Target | Limit | Measured | First run (commit) | Release run (08a0f15) |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV | 833 ps | flat +20.6 ps (the partition's accumulate loop); partition +20.6 ps and top +99.8 ps in sign-off | f24 (c320521), c19 (9b2499e), t24 (1c0fee0) | f27, c22, t27 |
| Hold at SS and FF, both modes | 0 ps | flat +16.8 ps at FF; partition +18.0 ps and top +16.8 ps in sign-off | f24 (c320521), c19 (9b2499e), t24 (1c0fee0) | f27, c22, t27 |
| Shift mode (10 ns), flat, `scan_en` timed | met | setup +3,291.8 ps at SS (`scan_en` to a partition's register), hold +16.8 ps at FF; `scan_en` hold +145.9 ps SS, +63.2 ps FF | f24 (c320521) | f27 |
| Throughput, workload run | at least 119.7 Msamples/s | 119.93 Msamples/s | c21 (8dce8b0), t26 (8dce8b0) | c22, t27 |
| tu_sync from the chip's launch | setup and hold met | setup +28.7 ps at SS (launch 595 ps), hold +18.0 ps at FF (launch 282 ps) | f24 (c320521) | f27 |
| Insertion delay, flat | at most 595 ps | 544.7 ps SS, 409.8 ps TT, 339.6 ps FF | f24 (c320521) | f27 |
| Skew, flat | at most 100 ps | 48.3 ps SS, 50.9 ps TT, 62.3 ps FF | f24 (c320521) | f27 |
| PHY clock-pin lead over its registers | 140 to 340 ps at every corner | 256.6 to 291.9 ps SS, 214.5 to 239.5 ps TT, 191.3 to 211.2 ps FF: 48.1 ps under the top at SS, 51.3 ps over the bottom at FF | f24 (c320521) | f27 |
| Static IR drop, core rails (banks at 9 mW, accumulator macros at their view's 5.86 mW) | 1% partition, 2% top, 3% summed | partition 0.81% VDD, 0.75% VSS; top 0.95% VDD (`u_corr3`), 1.40% VSS (`u_corr0`); summed 1.76% VDD, 2.15% VSS | c19 (9b2499e), t24 (1c0fee0) | c22, t27 |
| Static IR drop, VDDA at 60 mA | 2% | 1.29% (9.04 mV), the project's own check | f24 (c320521) | f27 |
| Power on the workload, TT | none | partition 62.0 mW, top with partitions 329.2 mW | c19 (9b2499e), t24 (1c0fee0) | c22, t27 |
| Partition outline | one rectangle, 54%, pins north, M1-M6; goal 7,755 um2 | release 1.2's: 75.168 x 103.14 um = 7,752.83 um2, 54.5% placed, pins where release 1.2 placed them | c19 (9b2499e) | c22 |
| Top outline | about 3:2, PHY centred north, pins west, M1-M7, channels at most 12 um; goal 80,000 um2 | release 1.2's: 341.28 x 226.80 um = 77,402.3 um2 | t24 (1c0fee0) | t27 |
| Ports, pin shapes and outline | release 1.2's at both levels | sign-off's frozen check against release 1.2's routed DEFs: pass at both levels | c19 (9b2499e), t24 (1c0fee0) | c22, t27 |
| SLVT share | at most 28% of cells | partition 5.77%, top's own cells 18.32%, flat 10.53% | f24 (c320521) | f27 |
| Cells (ceilings) | 50,000 partition, 28,000 top | 9,717 partition, 9,002 top at synthesis | c19 (9b2499e), t24 (1c0fee0) | c22, t27 |
| Line and branch coverage, all runs | at least 90% each | partition 100% / 100% (148 lines, 49 branches); top 100% / 100% (565 lines, 232 branches) | c21 (8dce8b0), t26 (8dce8b0) | c22, t27 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 29 of 30 and 18 of 20; top 29 of 30 and 19 of 20 | c21 (8dce8b0), t26 (8dce8b0) | c22, t27 |
| Bench runs on the RTL and both netlists | every run passes | all 12 at both levels, on the RTL and both netlists; the top's at 0.80, 0.833, 0.941 and 1.00 ns, 48 of 48 | c21 (8dce8b0), t26 (8dce8b0), p2 (8dce8b0) | c22, t27 at 833 ps; the four periods in CI on 08a0f15 |
| Testbench and limits as locked | the locked copies | the lock check passes at both levels: limits and testbench as locked | c22, t27 (08a0f15) | c22, t27 |
| Equivalence of the final netlists with the RTL | proved | sign-off's check passes at both levels, the partition's with 192 of 8,948 compare points on random cycles alone; the project's own proof of the partition's final netlist: equal | c22, t27 (08a0f15); f28 (head, same databases) | c22, t27 |
| Full scan | every flop, at most 1,500 per chain | 20 chains, shifted end to end at both levels; the 9 reset-synchronizer flops have no scan twin | f24 (c320521) | f27 |
| DRC, LVS | no error class beyond a stock block's | pass at both levels, and the router reports no violation | c19 (9b2499e), t24 (1c0fee0) | c22, t27 |
| Hand-off timing from the hand-off folder alone | sign-off's figures within 0.5 ps, flat within 0.5 ps | 24 of 24 figures: each level equals sign-off's to 0.01 ps, flat within 0.04 ps | f24 (c320521) | f27 |

## Status

Closed:

- release 1.3 at 833 ps, released: SIGNOFF PASS at both levels at the
  release bars with no pending row, every own check passing and the DEFs of
  runs c19 and t24 byte for byte (release run c22, t27 and f27 on commit
  08a0f15); `make release-1.3` builds it again to the release run's
  checksums;
- the 1.2 GHz grade's limits and goals at both levels, with the bench run at
  833 ps;
- the partition at 833 ps: release 1.2's netlist and pins, threshold swaps
  alone (936 cells after the tree and 141 after global route), +20.6 ps at
  SS, placed at 54.5% (runs c19, c22);
- the top at 833 ps: `tu_sync` captured beside its pin with its window's
  middle set in the clock step and trimmed after routing, the M7 straps
  over the partitions, the scan inputs' margins by region and the routed ECO
  stage (runs t24, t27);
- the testbench at any core period from 0.80 to 1.00 ns: the STATION plan
  on the slot grid, the times of the STATION, reset and APB tests taken
  from the periods or checked against their phases, and the throughput
  floor per cycle, with every run passing at four periods (run p2, and CI)
  and the top's bench, gate-level, coverage and mutant checks at 833 ps
  (runs t26, t27); the locked copy of the testbench equals it, and the lock
  check passes at both levels (runs c22, t27);
- the project's own checks on the layouts of release 1.3 (runs f24, f27):
  flat timing in both modes at SS, TT and FF, insertion, skew, PHY balance,
  `tu_sync` from the chip's launch, scan shift through every chain, the
  reset check, the SLVT share, the VDDA drop at 60 mA and the hand-off
  timing; and the proof of the partition's final netlist (run f28);
- release 1.2, rebuilt by `make release-1.2` from its commit and checked
  against its release run's checksums, in the release run among others.

Open: nothing. No check of release 1.3 is skipped, waived or pending; the
known weaknesses below stand until a run closes them.

Known weaknesses:

- `tu_sync`'s window is narrow: +28.7 ps of setup at SS and +18.0 ps of hold
  at FF from the chip's launch (run f24). The clock step sets it on
  placement estimates, routing moved it by about 12 ps against setup, and
  the routed ECO stage trims it by threshold on the flow's extraction, which
  read 5 ps more setup and 6 ps less hold than sign-off's on this path;
- the layout session applies one set of constraints at both corners, so it
  also launches `tu_sync` early at SS and reads a hold miss there that the
  chip does not have; hold repair adds nothing on that path because its
  setup is under the repair's margin, and the flow's own hold reports show
  the miss;
- hold on `tu_sync` at FF is checked against a launch at 282 ps, under the
  595 ps scaled by the top's own tree (302.9 ps, run f24); a chip tree that is
  relatively faster at FF is not covered;
- the top's SLVT share rose from 13.04% to 18.32% of its own cells (run
  f24), within the 28% bar, from setup repair at global route against its
  75 ps margin;
- the partition's worst setup at SS fell from +105.6 ps at 941 ps to +20.6
  ps at 833 ps; with its pins left to the pin placer it had +85.8 ps (run
  c18), and release 1.2's pins cost the difference;
- the PHY clock-pin lead is set on placement parasitics; routing left 48.1
  ps under the window's top at SS and 51.3 ps over its bottom at FF (run
  f24);
- the PHY's parallel side is taken at 1.2 GHz with its data sheet's windows,
  which give no maximum clock; the analog team must confirm it
  (`doc/integration.rst`, Section 13);
- sign-off's IR check draws each partition's current at the partition's
  centre node, so the top's drop inside a partition is that of one central
  load, and the summed drops add worst nodes at different places;
- the pre-route scan margin of the partition row (40 ps) was never
  measured, since no scan flop stands there;
- hold margins at FF are +18.0 ps in the partition, +16.8 ps in the top and
  +16.8 ps flat;
- sign-off's rule check does not judge the M8 spacing rule, so only the
  router's report shows that the top's supply straps keep it;
- the four-edge bound from bank read to partition input register is held by
  an RTL assertion in every run; on the netlists it rests on their proved
  equivalence with the RTL (sign-off's proof at the top, the project's own
  of the partition's final netlist), because sign-off's design check bars a
  bench that reaches inside the design;
- sign-off's equivalence check of the partition's final netlist settles 192
  of its 8,948 compare points, bits of the multiplier's products, by 20,000
  random cycles and not by a proof, and passes (run c22); the project's own
  proof of that netlist (`make check-equiv`, run f28) holds them all, and it
  joined `make checks` after the release run;
- the macros have typical-only views; the accumulator macros' power is their
  view's 5.86 mW, above the specified 5 mW, because sign-off takes no
  negative adjustment, and the banks' is the specified 9 mW added over their
  view; the VDDA drop models the PHY as one load at its centre;
- no register shows the STATION copy's valid flag; software knows that the
  core has the number from the end of its write, and receivers read the
  flag;
- that no STATION request rises while `STATE.core_in_reset` is 1 rests on
  the RTL's load condition and is not asserted in the bench, which sees the
  ports alone;
- surviving mutants at the partition, within the bars (run c21): an
  accumulator read enable held on, which only adds reads that nothing uses,
  the reset of the dump-valid output register and the valid qualifier of the
  last beat; at the top (run t26), the same read enable and the write
  enable of entry 1's round bit in the merge's header queue
  (rtl/xeng_tx_merge.sv line 137). Two headers stand in that queue at every
  push after the first, but each entry's round bit always equals its index,
  so a bit that powers up at 1 and is never written changes nothing at the
  ports (`doc/design_review.rst`, TB-3), a redundancy of the RTL;
- the testbench's runs at 0.80, 0.941 and 1.00 ns, which CI makes, use the
  four-state simulator; sign-off runs the testbench in Verilator at 833 ps
  only;
- at 0.80 and 1.00 ns the STATION run reaches its goal only after core
  resets that move the slot grid (two and three in run p2).

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the reference model's
unit tests, sign-off's function checks (lock, design, bench, coverage,
mutants) at both levels, every run of the top's testbench at 0.80, 0.833,
0.941 and 1.00 ns in the four-state simulator (`make bench-periods`) and
the same check seen failing on a testbench whose STATION goal is out of
reach (`make bench-periods-bad`), the partition through global placement
with its hard-rule, floorplan and scan checks, equivalence of the placed
netlist with the RTL, and sign-off's early constraint checks of both levels
(`make corr-early top-early-netlist`). On a clean clone with an empty HOME
it passed in 7 min 49 s on commit 08a0f15 and in 7 min 22 s on commit
0f51763; the four-period runs take about half a minute of that.

`make signoff` rebuilds the partition from the sources to GDS and the top of
release 1.3 from its synthesis to GDS, through the routed ECO stage (`make
top-eco`), builds release 1.2 beside them from its own commit (`make
release-1.2`), runs the sign-off command on each level, then the project's
own checks (`make checks`), gathers the hand-off views in `build/handoff/`
(`make handoff`) and times them on their own (`make check-handoff`);
`SIGNOFF_ARGS=--release` applies the release bars, and
`SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`. At four
threads the partition's layout takes about a minute from the sources and
the top's about two, the routed ECO and final stages included, release
1.2 rebuilds beside them in about three, and the whole target took 49
minutes, most of it in the two sign-off runs (release run c22, t27 and
f27). Each layout stage reruns only when the contents of its inputs
change. `make corr-compare`, `make
corr-compare-cts` and `make corr-compare-grt` build the two arrangements of
the partition's middle macros as variants of their own and compare them.
`build/` is a link to a folder outside the checkout, made by hand.

Releases are built again from their own commits, each in a folder of its
own under `build/`, and checked against their release runs' checksums:
`make release-1.3` (commit 08a0f15, `release/release-1.3.sha256`) and
`make release-1.2` (commit a432df4, `release/release-1.2.sha256`) build
both layouts of the release, and `make release-1.1` builds release 1.1
(commit 682cc9f), whose ECO starts from release 1.0's layouts (commit
19923db), which its build extracts from the history. Each release's commit
holds the same targets for the releases before it. To
sign a release off again, clone its commit and run `make signoff
THREADS=4 SIGNOFF_ARGS=--release` there.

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
| `release/` | the rebuilds of releases 1.1, 1.2 and 1.3 and their checksums |
| `checks/` | the project's own checks |
| `views/` | PHY views and their generator |
| `designs/` | design descriptions of both levels: sources and clocks |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, review table, integration notes, layout pictures |
| `runs/` | run table, run records and recorded sign-off figures |
| `tests/faults/` | planted faults of the project's own checks |
| `tools/` | tool-specific files: make include, synthesis script, equivalence job, versions and the tool of each step |
