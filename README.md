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

This is **release 1.4**, the 1.2 GHz speed grade with spare cells. It is
release 1.3 (commit 08a0f15) with spare cells added to the base layers of
both levels, so that a later release can be changed in metal alone, and
nothing else changed: the RTL, the testbench, the constraints, the limits,
the outlines, ports, pins and pin order are release 1.3's, and every target
of the specification stands at 833 ps (`doc/specification.rst`, Section
16):

- 13 spare clusters at the top and 7 in the partition, placed by region of
  the data flow (APB, status, framer, each corner-turn set's control,
  merge, `tu_sync` and the reset synchronizers, the crossing band; the
  partition's sequencer, sample input, dump register and write-side
  adders), each found by query on its instances' names and standing within
  6.4 um of its part's centroid;
- each cluster has 15 cells (two inverters, a BUFx2 at SLVT and a BUFx4,
  two NAND2 of which one SLVT, two NOR2, an AND2, an OR2, an XOR2, an AOI22,
  an OAI21, a hold delay cell and a scan flop) with a tie cell for every
  input, and the cluster beside the reset synchronizers an asynchronous-reset
  flop as well: 196 cells and 354 ties at the top, 37.3 um2 or 1.02% of its
  standard-cell area, and 105 cells and 189 ties in the partition, 19.8 um2
  or 1.04%;
- every spare flop is clocked from an ungated leaf with no PHY-facing or
  `tu_sync` capture register on it, traced to its clock port through
  buffers alone, and stitched into the nearest chain; the stage fails on a
  spare put on a gated leaf (`make corr-spare-bad`, `make top-spare-bad`);
- a scripted spare stage puts them into release 1.3's routed databases with
  every release 1.3 cell where it stands, before the top's routed ECO
  stage, and the partition's stage ends with the scan-input hold pass;
  sign-off's frozen check against release 1.3's routed DEFs finds no cell
  moved, resized or removed at either level.

The spare lists of both levels, with each spare's place, region, clock
leaf and the leaf's trace to its port, are in `doc/spares/` and the
hand-off folder, and both layout pictures mark the clusters.

Release 1.3 (commit 08a0f15) stays buildable: `make release-1.3` clones it,
builds both of its layouts and checks them against its release run's
checksums (`release/release-1.3.sha256`); its routed DEFs are the start of
sign-off's frozen check. Release 1.2 (commit a432df4), the 1.0625 GHz part
at 941 ps, stays buildable with `make release-1.2`, and releases 1.1 and
1.0 with `make release-1.1`.

Release 1.4 is released. Its release run, `make signoff THREADS=4
SIGNOFF_ARGS=--release` on a clean clone of commit bcd4efe with an empty
build folder (runs c25, t30 and f30), gave **SIGNOFF PASS** at both levels
at the release bars, with no pending row. Every one of the project's own
checks passed, the hand-off timing among them with 24 of 24 figures, the
frozen check against release 1.3 passed at both levels with no cell moved,
resized or removed, and release 1.3 was built again to its checksums in the
same run. Both DEFs equal those of runs c24 and t29 byte for byte, every
figure equals theirs (`runs/c23-t29-release-1.4.rst`), and `make
release-1.4` builds the release again against the release run's checksums
(`release/release-1.4.sha256`). Only SIGNOFF PASS from the installed
`signoff` command counts as signed off. The head of the branch differs
from the release commit in documents and in `make release-1.4` with its
checksums.

![Routed xeng_top, 341.3 x 226.8 um](doc/images/xeng_top_routed.png)

*Routed top `xeng_top` of release 1.4 (run t29): PHY centred on the north
edge, the two corner-turn sets of four banks on either side of it, the four
partitions in one row along the south edge. The 13 spare clusters are
highlighted in yellow under shaded boxes. The routed partition, with its 7
clusters marked the same way, is shown in `doc/images/xeng_corr_routed.png`
(run c24).*

## Targets and results

Each figure names the runs that made it on release 1.4's layouts: the
partition's sign-off c24 and the top's t29 on commit 93bd093, and the
project's own checks f29 on commit 2e514b7, which builds the same layouts,
with the clock comparisons against release 1.3 (`make corr-clock-compare`,
`make top-clock-compare`) on the same layouts, and the release run of the
release commit that repeated them (runs c25, t30 and f30). Release 1.3's
figures are those of its release run (c22, t27 and f27).
`runs/c23-t29-release-1.4.rst` records the change and compares every
figure with release 1.3's, and `runs/runs.rst` lists the runs. The limits
are the specification's (`signoff/*.limits.toml`). Paths through the
accumulator macros and the corner-turn banks rest on typical-only timing
views, and the banks' power on the specification's 9 mW a macro, so those
slacks and the power and IR figures are estimates.

| Target | Limit | Measured (release 1.3) | Runs | Release run |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV | 833 ps | flat +20.6 ps (+20.6), the partition's accumulate loop; partition +20.6 ps (+20.6) and top +99.5 ps (+99.8) in sign-off | f29, c24, t29 | f30, c25, t30 |
| Hold at SS and FF, both modes | 0 ps | flat +16.3 ps (+16.8) at FF; partition +18.1 ps (+18.0) and top +16.3 ps (+16.8) in sign-off | f29, c24, t29 | f30, c25, t30 |
| Shift mode (10 ns), flat, `scan_en` timed | met | setup +3,292.4 ps (+3,291.8) at SS, hold +16.3 ps at FF; `scan_en` hold +147.0 ps SS, +63.6 ps FF | f29 | f30 |
| Throughput, workload run | at least 119.7 Msamples/s | 119.93 Msamples/s (119.93) | c24, t29 | c25, t30 |
| tu_sync from the chip's launch | setup and hold met | setup +28.7 ps at SS (launch 595 ps), hold +18.0 ps at FF (launch 282 ps), both as in release 1.3; capture register's clock arrival unchanged to 0.01 ps at SS, TT and FF | f29, clock comparison | f30 |
| Insertion delay, flat | at most 595 ps | 549.1 ps SS (544.7), 414.4 ps TT (409.8), 343.2 ps FF (339.6), latest at spare flops | f29 | f30 |
| Skew, flat | at most 100 ps | 52.7 ps SS (48.3), 55.6 ps TT (50.9), 66.0 ps FF (62.3) | f29 | f30 |
| PHY clock-pin lead over its registers | 140 to 340 ps at every corner | 256.6 to 292.3 ps SS, 214.5 to 239.8 ps TT, 191.3 to 211.5 ps FF; facing registers' arrivals moved by at most +0.40 ps | f29, clock comparison | f30 |
| Static IR drop, core rails (banks at 9 mW, accumulator macros at their view's 5.86 mW) | 1% partition, 2% top, 3% summed | partition 0.81% VDD, 0.74% VSS; top 0.95% VDD (`u_corr3`), 1.40% VSS (`u_corr0`), as in release 1.3 | c24, t29 | c25, t30 |
| Static IR drop, VDDA at 60 mA | 2% | 1.29% (9.04 mV), the project's own check | f29 | f30 |
| Power on the workload, TT | none | partition 62.04 mW (62.02), top with partitions 329.3 mW (329.2) | c24, t29 | c25, t30 |
| Spare cells | about 1% of each level's standard-cell area | top 13 clusters, 196 cells and 354 ties, 37.3 um2, 1.02%; partition 7 clusters, 105 cells and 189 ties, 19.8 um2, 1.04%; SLVT buffer and NAND2 in each | t29, c24 | t30, c25 |
| Placement kept | no release 1.3 cell moved, resized or removed; ports, pins, outline | sign-off's frozen check against release 1.3's routed DEFs: 0 cells moved, resized or removed, 305 and 563 added | c24, t29 | c25, t30 |
| Partition outline | one rectangle, 54%, pins north, M1-M6; goal 7,755 um2 | release 1.2's: 75.168 x 103.14 um = 7,752.83 um2; 54.5% at placement, 56.8% final (56.5%) | c24 | c25 |
| Top outline | about 3:2, PHY centred north, pins west, M1-M7, channels at most 12 um; goal 80,000 um2 | release 1.2's: 341.28 x 226.80 um = 77,402.3 um2 | t29 | t30 |
| SLVT share | at most 28% of cells | partition 5.74% (5.77%), top's own cells 18.20% (18.32%), flat 10.45% (10.53%) | f29 | f30 |
| Cells (ceilings) | 50,000 partition, 28,000 top | 9,717 partition, 9,002 top at synthesis, as in release 1.3 | c24, t29 | c25, t30 |
| Line and branch coverage, all runs | at least 90% each | partition 100% / 100%; top 100% / 100% | c24, t29 | c25, t30 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 29 of 30 and 18 of 20; top 29 of 30 and 19 of 20 | c24, t29 | c25, t30 |
| Bench runs on the RTL and both netlists | every run passes | all 12 at both levels, on the RTL and both netlists | c24, t29 | c25, t30 |
| Testbench and limits as locked | the locked copies | the lock check passes at both levels | c24, t29 | c25, t30 |
| Equivalence of the final netlists with the RTL | proved | sign-off's check passes at both levels, the partition's with 192 of 8,955 compare points on random cycles alone; the project's own proof of the partition's final netlist: equal | c24, t29, f29 | c25, t30, f30 |
| Full scan | every flop, at most 1,500 per chain | 20 chains, shifted end to end at both levels with the spare flops: partition 645, 648, 649 and 647 flops, top's own 1,070, 1,063, 1,064 and 67; 10 flops off the chains, the 9 reset-synchronizer flops and the spare asynchronous-reset flop | f29 | f30 |
| Scan-input hold buffers | none set | 4,608 at the top as in release 1.3, with 13 more on spare links; 11 in the partition on spare links | t29, c24 | t30, c25 |
| DRC, LVS | no error class beyond a stock block's | pass at both levels, and the router reports no violation | c24, t29 | c25, t30 |
| Hand-off timing from the hand-off folder alone | sign-off's figures within 0.5 ps, flat within 0.5 ps | 24 of 24 figures: each level equals sign-off's to 0.01 ps, flat within 0.05 ps | f29 | f30 |

## Status

Closed:

- release 1.4, released: SIGNOFF PASS at both levels at the release bars
  with no pending row, every own check passing and the DEFs of runs c24
  and t29 byte for byte (release run c25, t30 and f30 on commit bcd4efe);
  `make release-1.4` builds it again to the release run's checksums;
- release 1.4's spare cells at both levels: 13 clusters at the top and 7
  in the partition by region of the data flow, their ties, clocks on
  ungated leaves traced to the port, scan links with the chains' new
  lengths, the scripted spare stage ahead of the top's routed ECO and with
  the partition's own scan-input hold pass, the spare lists and the marked
  pictures; SIGNOFF PASS at both levels with the figures recorded (runs
  c24 and t29), the frozen check against release 1.3 with no cell moved,
  resized or removed, and every own check passing on those layouts (run
  f29), the final netlist's proof among them; every figure compared with
  release 1.3's (`runs/c23-t29-release-1.4.rst`), the clock arrivals
  register by register (`runs/clock/`);
- the clock trace check seen failing on a spare put on a gated leaf at both
  levels (`make corr-spare-bad`, `make top-spare-bad`);
- release 1.3 at 833 ps, released on commit 08a0f15 (runs c22, t27 and
  f27), and rebuilt by `make release-1.3` to its checksums as the start of
  the frozen checks;
- release 1.2, the 1.0625 GHz part (commit a432df4), buildable with `make
  release-1.2`.

Open: nothing. No check of release 1.4 is skipped, waived or pending, and
no locked limit misstates the requirements. The frozen check lists no
removed filler under `except`, since it counts no fill cell and an entry
that names no change fails it; the removed fillers are listed in
`doc/spares`. SP-3 of the review, the route of release 1.5's metal-only
change, belongs to release 1.5. The known weaknesses below stand until a
run closes them.

Known weaknesses:

- in the partition's dump and adder regions and at the top's east end no
  ungated leaf stands near the spares, so five spare flops hang on leaves
  whose driver or nearest flop is 30 to 50 um away; they set the flat
  insertion (549.1 ps at SS) and the clock slew (41.8 ps of 60 at TT), and
  a change that takes one of them gets a register about 5 ps later than
  its neighbours (runs c24, t29, f29; `doc/integration.rst`, Section 14.3);
- the leaves that took a spare flop were routed again, and their other
  flops' clocks moved by up to +6.9 ps at SS; the top's hold at FF fell
  from +16.8 to +16.3 ps on a scan link so moved (run t29);
- sign-off's frozen check counts no fill cell, so the fillers removed for
  the spares are listed in `doc/spares` and are checked only against the
  stage's own list (sign-off's rebuilt check), not by the frozen check;
- the spares' clusters stand within 6.4 um of their parts' centroids, but a
  region is split into parts by cell count along one axis, so a part's
  centroid can fall between two groups of its logic;
- release 1.5's metal-only route (SP-3 of `doc/design_review.rst`) is a
  method in the specification (Section 16.7) and has not been run;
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
  595 ps scaled by the top's own tree (300.4 ps, run f29; 302.9 ps in
  release 1.3's run f24); a chip tree that is
  relatively faster at FF is not covered;
- the top's SLVT share rose from 13.04% to 18.32% of its own cells in
  release 1.3 (run f24), 18.20% with the spares (run f29), within the 28%
  bar, from setup repair at global route against its
  75 ps margin;
- the partition's worst setup at SS fell from +105.6 ps at 941 ps to +20.6
  ps at 833 ps; with its pins left to the pin placer it had +85.8 ps (run
  c18), and release 1.2's pins cost the difference;
- the PHY clock-pin lead is set on placement parasitics; routing left 47.7
  ps under the window's top at SS and 51.3 ps over its bottom at FF (run
  f29; 48.1 ps and 51.3 ps in release 1.3's run f24);
- the PHY's parallel side is taken at 1.2 GHz with its data sheet's windows,
  which give no maximum clock; the analog team must confirm it
  (`doc/integration.rst`, Section 13);
- sign-off's IR check draws each partition's current at the partition's
  centre node, so the top's drop inside a partition is that of one central
  load, and the summed drops add worst nodes at different places;
- the pre-route scan margin of the partition row (40 ps) was never
  measured, since no scan flop stands there;
- hold margins at FF are +18.1 ps in the partition, +16.3 ps in the top and
  +16.3 ps flat (runs c24, t29 and f29);
- sign-off's rule check does not judge the M8 spacing rule, so only the
  router's report shows that the top's supply straps keep it;
- the four-edge bound from bank read to partition input register is held by
  an RTL assertion in every run; on the netlists it rests on their proved
  equivalence with the RTL (sign-off's proof at the top, the project's own
  of the partition's final netlist), because sign-off's design check bars a
  bench that reaches inside the design;
- sign-off's equivalence check of the partition's final netlist settles 192
  of its 8,955 compare points, bits of the multiplier's products, by 20,000
  random cycles and not by a proof, and passes (run c24); the project's own
  proof of that netlist (`make check-equiv`, run f29) holds them all;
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
it passed in 7 min 20 s on commit bec7916, which differs from the release
commit bcd4efe only in `make release-1.4` and its checksums, and from the
head only in documents; the four-period runs take about half a minute of
that.

`make signoff` rebuilds the partition from the sources to GDS through its
spare stage (`make corr-spare`) and the top of release 1.4 from its
synthesis to GDS, through its spare stage and the routed ECO stage (`make
top-spare`, `make top-eco`), builds release 1.3 beside them from its own
commit (`make release-1.3`), runs the sign-off command on each level, then
the project's own checks (`make checks`), gathers the hand-off views in
`build/handoff/` (`make handoff`) and times them on their own (`make
check-handoff`); `SIGNOFF_ARGS=--release` applies the release bars, and
`SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`. At four
threads the partition's layout takes about a minute from the sources and
the top's about two, the spare, routed ECO and final stages included, and
release 1.3 rebuilds beside them in about three; the whole target takes
about 50 minutes, most of it in the two sign-off runs. Each layout stage
reruns only when the contents of its inputs change. `make spare-lists`
copies the spare lists and removed fillers to `doc/spares`, and `make
corr-clock-compare` and `make top-clock-compare` compare every register's
clock arrival with release 1.3's. `make corr-compare`, `make
corr-compare-cts` and `make corr-compare-grt` build the two arrangements of
the partition's middle macros as variants of their own and compare them.
`build/` is a link to a folder outside the checkout, made by hand.

Releases are built again from their own commits, each in a folder of its
own under `build/`, and checked against their release runs' checksums:
`make release-1.4` (commit bcd4efe, `release/release-1.4.sha256`),
`make release-1.3` (commit 08a0f15,
`release/release-1.3.sha256`) and `make release-1.2` (commit a432df4,
`release/release-1.2.sha256`) build both layouts of the release, and `make
release-1.1` builds release 1.1 (commit 682cc9f), whose ECO starts from
release 1.0's layouts (commit 19923db), which its build extracts from the
history. Each release's commit holds the same targets for the releases
before it. To sign a release off again, clone its commit and run `make
signoff THREADS=4 SIGNOFF_ARGS=--release` there.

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
| `release/` | the rebuilds of releases 1.1 to 1.4 and their checksums |
| `checks/` | the project's own checks |
| `views/` | PHY views and their generator |
| `designs/` | design descriptions of both levels: sources and clocks |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, review table, integration notes, layout pictures, spare lists (`doc/spares`) |
| `runs/` | run table, run records, recorded sign-off figures and clock comparisons |
| `tests/faults/` | planted faults of the project's own checks |
| `tools/` | tool-specific files: make include, synthesis script, equivalence job, versions and the tool of each step |
