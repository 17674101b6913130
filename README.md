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

The head of the branch is release 1.4, the 1.2 GHz speed grade with spare
cells, with one change in the top's RTL: the status block's snapshot
handshake (`doc/specification.rst`, Section 17). A counter or STATUS read
that ends within three `pclk` edges of `rst_n` falling now returns its value
from before the reset or ends with `apb_pslverr`, because the core never
loads the snapshot in reset and neither answers nor reloads for a request
that stood through its reset until that request has fallen. The head is
not released.

- The partition is release 1.4's, its DEF equal byte for byte, with its 7
  spare clusters, and sign-off's frozen check keeps its placement, ports,
  pin shapes and outline against release 1.3.
- The top is laid out again from its synthesis by release 1.4's flow,
  through the spare stage (13 clusters by region of the data flow, 196
  cells and 354 ties, 1.07% of its standard-cell area) and the routed ECO
  stage. The frozen check keeps its ports, pin shapes and outline, which
  are release 1.3's and 1.4's; its placement is new.
- Every target of the specification stands at 833 ps: SIGNOFF PASS at both
  levels (runs c26 and t31, commit 54b8880, figures recorded in
  `runs/signoff.csv`), and every one of the project's own checks passes on
  those layouts (run f31), the hand-off timing among them.
- The top's unread-input allowance names write-data bits 7 to 31 alone, and
  a planted fault that leaves `apb_pwdata[6]` unread must fail sign-off's
  structure check (it does, in run t31).

Release 1.4 (commit bcd4efe) stays buildable and is checked against its
release run's checksums by `make release-1.4`; its top is the layout of
runs t29 and t30. Release 1.3 (commit 08a0f15) is built again by `make
release-1.3`, whose routed DEFs are the start of sign-off's frozen checks.
Release 1.2 (commit a432df4), the 1.0625 GHz part at 941 ps, stays
buildable with `make release-1.2`, and releases 1.1 and 1.0 with `make
release-1.1`. Only SIGNOFF PASS from the installed `signoff` command counts
as signed off.

![Routed xeng_top, 341.3 x 226.8 um](doc/images/xeng_top_routed.png)

*Routed top `xeng_top` (run t31): PHY centred on the north edge, the two
corner-turn sets of four banks on either side of it, the four partitions in
one row along the south edge. The 13 spare clusters are highlighted in
yellow under shaded boxes. The routed partition, with its 7 clusters marked
the same way, is shown in `doc/images/xeng_corr_routed.png` (run c24, the
same layout as run c26).*

## Targets and results

Each figure names the runs that made it: the partition's sign-off c26 and
the top's t31, and the project's own checks f31, all on commit 54b8880.
Release 1.4's figures, from its release run (c25, t30 and f30), are given
in parentheses where they differ. `runs/c26-t31-snapshot-handshake.rst`
records the change and compares every figure with release 1.4's, and
`runs/runs.rst` lists the runs. The limits are the specification's
(`signoff/*.limits.toml`). Paths through the accumulator macros and the
corner-turn banks rest on typical-only timing views, and the banks' power
on the specification's 9 mW a macro, so those slacks and the power and IR
figures are estimates.

| Target | Limit | Measured (release 1.4) | Runs |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV | 833 ps | flat +20.6 ps, the partition's accumulate loop; partition +20.6 ps and top +90.9 ps (+99.5) in sign-off, the top's on `tu_sync` | f31, c26, t31 |
| Hold at SS and FF, both modes | 0 ps | flat +11.8 ps (+16.3) at FF; partition +18.1 ps and top +11.8 ps (+16.3) in sign-off, the top's from `scan_in[16]` | f31, c26, t31 |
| Shift mode (10 ns), flat, `scan_en` timed | met | setup +3,438.4 ps (+3,292.4) at SS, hold +11.8 ps at FF; `scan_en` hold +83.5 ps SS (+147.0), +23.7 ps FF (+63.6) | f31 |
| Throughput, workload run | at least 119.7 Msamples/s | 119.93 Msamples/s | c26, t31 |
| Reads across a core reset | value from before the reset, or `apb_pslverr` and 0 | `test=core_reset` passes at 0.80, 0.833, 0.941 and 1.00 ns and in sign-off's bench run; it failed on release 1.4's RTL | p3, t31 |
| tu_sync from the chip's launch | setup and hold met | setup +27.2 ps at SS (+28.7, launch 595 ps), hold +16.1 ps at FF (+18.0, launch 282 ps, under the tree-scaled 284.3 ps) | f31 |
| Insertion delay, flat | at most 595 ps | 552.9 ps SS (549.1), 414.4 ps TT, 338.9 ps FF (343.2) | f31 |
| Skew, flat | at most 100 ps | 81.5 ps SS (52.7), 68.4 ps TT (55.6), 74.7 ps FF (66.0) | f31 |
| PHY clock-pin lead over its registers | 140 to 340 ps at every corner | 266.0 to 280.3 ps SS, 216.8 to 225.2 ps TT, 188.6 to 197.4 ps FF | f31 |
| Static IR drop, core rails (banks at 9 mW, accumulator macros at their view's 5.86 mW) | 1% partition, 2% top, 3% summed | partition 0.81% VDD, 0.74% VSS; top 0.95% VDD (`u_corr3`), 1.40% VSS (`u_corr0`) | c26, t31 |
| Static IR drop, VDDA at 60 mA | 2% | 1.29% (9.04 mV), the project's own check | f31 |
| Power on the workload, TT | none | partition 62.04 mW, top with partitions 329.2 mW (329.3) | c26, t31 |
| Spare cells | about 1% of each level's standard-cell area | top 13 clusters, 196 cells and 354 ties, 37.3 um2, 1.07% (1.02%); partition 7 clusters, 105 cells and 189 ties, 19.8 um2, 1.04%; SLVT buffer and NAND2 in each | t31, c26 |
| Frozen against release 1.3 | partition: no cell moved, resized or removed; both levels: ports, pins, outline | partition: 0 cells moved, resized or removed, 305 added; ports, pin shapes and outline unchanged at both levels | c26, t31 |
| Partition outline | one rectangle, 54%, pins north, M1-M6; goal 7,755 um2 | release 1.2's: 75.168 x 103.14 um = 7,752.83 um2; 54.5% at placement, 56.8% final | c26 |
| Top outline | about 3:2, PHY centred north, pins west, M1-M7, channels at most 12 um; goal 80,000 um2 | release 1.2's: 341.28 x 226.80 um = 77,402.3 um2 | t31 |
| SLVT share | at most 28% of cells | partition 5.74%, top's own cells 15.36% (18.20%), flat 9.26% (10.45%) | f31 |
| Cells (ceilings) | 50,000 partition, 28,000 top | 9,717 partition, 8,981 top (9,002) at synthesis | c26, t31 |
| Line and branch coverage, all runs | at least 90% each | partition 100% / 100%; top 100% / 100% of 568 lines and 234 branches | c26, t31 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 29 of 30 and 18 of 20; top 29 of 30 and 19 of 20 | c26, t31 |
| Bench runs on the RTL and both netlists | every run passes | all 12 at both levels, on the RTL and both netlists | c26, t31 |
| Testbench and limits as locked | the locked copies | the lock check passes at both levels | c26, t31 |
| Equivalence of the final netlists with the RTL | proved | sign-off's check passes at both levels, the partition's with 192 of 8,955 compare points on random cycles alone; the project's own proof of the partition's final netlist: equal | c26, t31, f31 |
| Full scan | every flop, at most 1,500 per chain | 20 chains, shifted end to end at both levels with the spare flops: partition 645, 648, 649 and 647 flops, top's own 1,070, 1,064, 1,064 and 67; 10 flops off the chains, the 9 reset-synchronizer flops and the spare asynchronous-reset flop | f31 |
| Scan-input hold buffers | none set | 4,603 at the top from placement and 12 from the routed ECO (4,608 and 13); 11 in the partition on spare links | t31, c26 |
| DRC, LVS | no error class beyond a stock block's | pass at both levels, and the router reports no violation | c26, t31 |
| Hand-off timing from the hand-off folder alone | sign-off's figures within 0.5 ps, flat within 0.5 ps | 24 of 24 figures: each level equals sign-off's to 0.01 ps, flat within 0.05 ps | f31 |

## Status

Closed:

- the snapshot handshake: the core never loads the snapshot in reset and
  neither answers nor reloads for a request that stood through its reset,
  and the testbench's `core_reset` run reads across `rst_n` pulses of 3 and
  200 cycles at every period (run p3); the top laid out again and signed
  off with the partition (runs c26 and t31, SIGNOFF PASS), every own check
  passing (run f31), and every figure compared with release 1.4's
  (`runs/c26-t31-snapshot-handshake.rst`);
- the top's unread-input allowance narrowed to write-data bits 7 to 31,
  with the planted fault `unread_station_bit` caught by the structure
  check's unread-input item (run t31);
- the interface's resend, STATE, counter, frame and read timing statements
  (`doc/interface.rst`, Sections 4.3, 4.4, 5.7, 6.1 to 6.3);
- release 1.4, released on commit bcd4efe (runs c25, t30 and f30), with
  spare cells at both levels, and `make release-1.4` building it again to
  its release run's checksums;
- release 1.3 at 833 ps, released on commit 08a0f15 (runs c22, t27 and
  f27), and rebuilt by `make release-1.3` as the start of the frozen checks;
- release 1.2, the 1.0625 GHz part (commit a432df4), buildable with `make
  release-1.2`.

Open: nothing. No check of the head is skipped, waived or pending, and no
locked limit misstates the requirements. The head is not a release: its
layouts were signed off by `make signoff` with `--record` and not by a
release run from a clean clone. The top's placement is no longer release
1.4's, so a metal-only change planned on release 1.4's top (SP-3 of
`doc/design_review.rst`, release 1.5) would start from this layout or from
release 1.4's, as its release decides. The known weaknesses below stand
until a run closes them.

Known weaknesses:

- in the partition's dump and adder regions and at the top's east end no
  ungated leaf stands near the spares, so some spare flops hang on leaves
  whose driver is 28 to 50 um away (at the top, `spare_set1_0_flop0` 28.5
  um and `spare_merge_1_flop0` 45.1 um in run t31); they set the clock
  slew (41.8 ps of 60 in the partition and 44.4 ps at the top, at TT), and
  a change that takes one of them gets a register about 5 ps later than
  its neighbours (runs c26, t31; `doc/integration.rst`, Section 14.3);
- the leaves that took a spare flop are routed again by the spare stage,
  which moves their other flops' clocks by a few ps (up to +6.9 ps at SS
  in release 1.4's run t29); the top's arrivals of run t31 were not
  compared register by register with release 1.4's, since the top was
  placed and clocked again;
- the top's flat skew rose from 52.7 to 81.5 ps at SS with its new tree,
  within the 100 ps bound (run f31);
- sign-off's frozen check counts no fill cell, so the fillers removed for
  the spares are listed in `doc/spares` and are checked only against the
  stage's own list (sign-off's rebuilt check), not by the frozen check;
- the spares' clusters stand within 6.4 um of their parts' centroids, but a
  region is split into parts by cell count along one axis, so a part's
  centroid can fall between two groups of its logic;
- release 1.5's metal-only route (SP-3 of `doc/design_review.rst`) is a
  method in the specification (Section 16.7) and has not been run;
- `tu_sync`'s window is narrow: +27.2 ps of setup at SS and +16.1 ps of hold
  at FF from the chip's launch (run f31). The clock step sets it on
  placement estimates, routing moved it by about 12 ps against setup, and
  the routed ECO stage trims it by threshold on the flow's extraction, which
  read 5 ps more setup and 6 ps less hold than sign-off's on this path;
- the layout session applies one set of constraints at both corners, so it
  also launches `tu_sync` early at SS and reads a hold miss there that the
  chip does not have; hold repair adds nothing on that path because its
  setup is under the repair's margin, and the flow's own hold reports show
  the miss;
- hold on `tu_sync` at FF is checked against a launch at 282 ps, under the
  595 ps scaled by the top's own tree (284.3 ps, run f31; 300.4 ps in
  release 1.4's run f29), a margin of 2.3 ps; a chip tree that is
  relatively faster at FF is not covered;
- the top's SLVT share rose from 13.04% to 18.32% of its own cells in
  release 1.3 (run f24) and is 15.36% in run f31, within the 28% bar, from
  setup repair at global route against its 75 ps margin;
- the partition's worst setup at SS fell from +105.6 ps at 941 ps to +20.6
  ps at 833 ps; with its pins left to the pin placer it had +85.8 ps (run
  c18), and release 1.2's pins cost the difference;
- the PHY clock-pin lead is set on placement parasitics; routing left 59.7
  ps under the window's top at SS and 48.6 ps over its bottom at FF (run
  f31; 47.7 ps and 51.3 ps in release 1.4's run f29);
- the PHY's parallel side is taken at 1.2 GHz with its data sheet's windows,
  which give no maximum clock; the analog team must confirm it
  (`doc/integration.rst`, Section 13);
- sign-off's IR check draws each partition's current at the partition's
  centre node, so the top's drop inside a partition is that of one central
  load, and the summed drops add worst nodes at different places;
- the pre-route scan margin of the partition row (40 ps) was never
  measured, since no scan flop stands there;
- hold margins at FF are +18.1 ps in the partition, +11.8 ps in the top and
  +11.8 ps flat (runs c26, t31 and f31), the top's on `scan_in[16]` at the
  scan ports' budget, against +16.3 ps in release 1.4;
- sign-off's rule check does not judge the M8 spacing rule, so only the
  router's report shows that the top's supply straps keep it;
- the four-edge bound from bank read to partition input register is held by
  an RTL assertion in every run; on the netlists it rests on their proved
  equivalence with the RTL (sign-off's proof at the top, the project's own
  of the partition's final netlist), because sign-off's design check bars a
  bench that reaches inside the design;
- sign-off's equivalence check of the partition's final netlist settles 192
  of its 8,955 compare points, bits of the multiplier's products, by 20,000
  random cycles and not by a proof, and passes (run c26); the project's own
  proof of that netlist (`make check-equiv`, run f31) holds them all;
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
it passed in 12 min 10 s on commit 70375de, which differs from the head
only in documents; the four-period runs take about half a minute of that.

`make signoff` rebuilds the partition from the sources to GDS through its
spare stage (`make corr-spare`) and the top from its synthesis to GDS, through its spare stage and the routed ECO stage (`make
top-spare`, `make top-eco`), builds release 1.3 beside them from its own
commit (`make release-1.3`), runs the sign-off command on each level, then
the project's own checks (`make checks`), gathers the hand-off views in
`build/handoff/` (`make handoff`) and times them on their own (`make
check-handoff`); `SIGNOFF_ARGS=--release` applies the release bars, and
`SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`. At four
threads the partition's layout takes about a minute from the sources, the
top's synthesis about three and its layout about four, the spare, routed
ECO and final stages included, and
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
