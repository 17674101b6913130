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
cells, with the status block's snapshot handshake of
`doc/specification.rst`, Section 7.4, in the top's RTL. It is not
released. The partition is release 1.4's layout, and the top is laid out
from its synthesis by the same flow, through the spare stage and the routed
ECO stage. Every target of the specification is met at 833 ps: SIGNOFF PASS
at both levels (runs c26 and t31, commit 54b8880, figures recorded in
`runs/signoff.csv`), and every one of the project's own checks passes on
those layouts (run f31). Only SIGNOFF PASS from the installed `signoff`
command counts as signed off. The releases and the commands that build
them again are listed in `doc/specification.rst`, Section 13.

![Routed xeng_top, 341.3 x 226.8 um](doc/images/xeng_top_routed.png)

*Routed top `xeng_top` (run t31): PHY centred on the north edge, the two
corner-turn sets of four banks on either side of it, the four partitions in
one row along the south edge. The 13 spare clusters are highlighted in
yellow under shaded boxes. The routed partition, with its 7 clusters marked
the same way, is shown in `doc/images/xeng_corr_routed.png` (run c24, the
same layout as run c26).*

## Targets and results

Each figure names the runs that made it: the partition's sign-off c26 and
the top's t31, and the project's own checks f31, all on commit 54b8880;
the testbench's runs at four periods are run p3.
`runs/c26-t31-snapshot-handshake.rst` records these runs, and
`runs/runs.rst` lists every run. The limits are the specification's
(`signoff/*.limits.toml`). Paths through the accumulator macros and the
corner-turn banks rest on typical-only timing views, and the banks' power
on the specification's 9 mW a macro, so those slacks and the power and IR
figures are estimates.

| Target | Limit | Measured | Runs |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV | 833 ps | flat +20.6 ps, the partition's accumulate loop; partition +20.6 ps and top +90.9 ps in sign-off, the top's on `tu_sync` | f31, c26, t31 |
| Hold at SS and FF, both modes | 0 ps | flat +11.8 ps at FF; partition +18.1 ps and top +11.8 ps in sign-off, the top's from `scan_in[16]` | f31, c26, t31 |
| Shift mode (10 ns), flat, `scan_en` timed | met | setup +3,438.4 ps at SS, hold +11.8 ps at FF; `scan_en` hold +83.5 ps SS, +23.7 ps FF | f31 |
| Throughput, workload run | at least 119.7 Msamples/s | 119.93 Msamples/s | c26, t31 |
| Reads across a core reset | value from before the reset, or `apb_pslverr` and 0 | `test=core_reset` passes at 0.80, 0.833, 0.941 and 1.00 ns and in sign-off's bench run | p3, t31 |
| tu_sync from the chip's launch | setup and hold met | setup +27.2 ps at SS (launch 595 ps), hold +16.1 ps at FF (launch 282 ps, under the tree-scaled 284.3 ps) | f31 |
| Insertion delay, flat | at most 595 ps | 552.9 ps SS, 414.4 ps TT, 338.9 ps FF | f31 |
| Skew, flat | at most 100 ps | 81.5 ps SS, 68.4 ps TT, 74.7 ps FF | f31 |
| PHY clock-pin lead over its registers | 140 to 340 ps at every corner | 266.0 to 280.3 ps SS, 216.8 to 225.2 ps TT, 188.6 to 197.4 ps FF | f31 |
| Static IR drop, core rails (banks at 9 mW, accumulator macros at their view's 5.86 mW) | 1% partition, 2% top, 3% summed | partition 0.81% VDD, 0.74% VSS; top 0.95% VDD (`u_corr3`), 1.40% VSS (`u_corr0`) | c26, t31 |
| Static IR drop, VDDA at 60 mA | 2% | 1.29% (9.04 mV), the project's own check | f31 |
| Power on the workload, TT | none | partition 62.04 mW, top with partitions 329.2 mW | c26, t31 |
| Spare cells | about 1% of each level's standard-cell area | top 13 clusters, 196 cells and 354 ties, 37.3 um2, 1.07%; partition 7 clusters, 105 cells and 189 ties, 19.8 um2, 1.04%; SLVT buffer and NAND2 in each | t31, c26 |
| Frozen against release 1.3 | partition: no cell moved, resized or removed; both levels: ports, pins, outline | partition: 0 cells moved, resized or removed, 305 added; ports, pin shapes and outline unchanged at both levels | c26, t31 |
| Partition outline | one rectangle, 54%, pins north, M1-M6; goal 7,755 um2 | 75.168 x 103.14 um = 7,752.83 um2; 54.5% at placement, 56.8% final | c26 |
| Top outline | about 3:2, PHY centred north, pins west, M1-M7, channels at most 12 um; goal 80,000 um2 | 341.28 x 226.80 um = 77,402.3 um2 | t31 |
| SLVT share | at most 28% of cells | partition 5.74%, top's own cells 15.36%, flat 9.26% | f31 |
| Cells (ceilings) | 50,000 partition, 28,000 top | 9,717 partition, 8,981 top at synthesis | c26, t31 |
| Line and branch coverage, all runs | at least 90% each | partition 100% / 100%; top 100% / 100% of 568 lines and 234 branches | c26, t31 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 29 of 30 and 18 of 20; top 29 of 30 and 19 of 20 | c26, t31 |
| Bench runs on the RTL and both netlists | every run passes | all 12 at both levels, on the RTL and both netlists | c26, t31 |
| Testbench and limits as locked | the locked copies | the lock check passes at both levels | c26, t31 |
| Equivalence of the final netlists with the RTL | proved | sign-off's check passes at both levels, the partition's with 192 of 8,955 compare points on random cycles alone; the project's own proof of the partition's final netlist: equal | c26, t31, f31 |
| Full scan | every flop, at most 1,500 per chain | 20 chains, shifted end to end at both levels with the spare flops: partition 645, 648, 649 and 647 flops, top's own 1,070, 1,064, 1,064 and 67; 10 flops off the chains, the 9 reset-synchronizer flops and the spare asynchronous-reset flop | f31 |
| Scan-input hold buffers | none set | 4,603 at the top from placement and 12 from the routed ECO; 11 in the partition on spare links | t31, c26 |
| DRC, LVS | no error class beyond a stock block's | pass at both levels, and the router reports no violation | c26, t31 |
| Hand-off timing from the hand-off folder alone | sign-off's figures within 0.5 ps, flat within 0.5 ps | 24 of 24 figures: each level equals sign-off's to 0.01 ps, flat within 0.05 ps | f31 |

## Status

Closed at the head (runs p3, c26, t31 and f31 on commit 54b8880):

- every target of the specification at 833 ps, with SIGNOFF PASS at both
  levels and every own check passing, the hand-off timing among them;
- reads across a core reset, which return their value from before the
  reset or end with `apb_pslverr` (`doc/interface.rst`, Section 6.2, and
  `doc/specification.rst`, Section 7.4), with the testbench's `core_reset`
  run passing at every period;
- the top's unread-input allowance, which names write-data bits 7 to 31
  alone, with the planted fault `unread_station_bit` caught by the
  structure check;
- the interface's resend, STATE, counter, frame and read timing
  (`doc/interface.rst`, Sections 4.3, 4.4, 5.7 and 6.1 to 6.3);
- releases 1.1 to 1.4, each built again to its release run's checksums by
  its make target, with release 1.0 inside release 1.1's build
  (`doc/specification.rst`, Section 13).

Open: nothing. No check of the head is skipped, waived or pending, and no
locked limit misstates the requirements. The head is not a release: its
layouts were signed off by `make signoff` with `--record` and not by a
release run from a clean clone. The top's placement is not release 1.4's,
so a metal-only change (SP-3 of `doc/design_review.rst`) starts from the
layout that its release names. The known risks and weaknesses, each with
its figure and run, are listed in `doc/specification.rst`, Section 12,
among them a clock comparison that was not made.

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
it passed in 11 min 36 s on commit b241e7a, which differs from the head
only in documents; the four-period runs take about half a minute of that.

`make signoff` rebuilds the partition from the sources to GDS through its
spare stage (`make corr-spare`) and the top from its synthesis to GDS,
through its spare stage and the routed ECO stage (`make top-spare`, `make
top-eco`), builds release 1.3 beside them from its own
commit (`make release-1.3`), runs the sign-off command on each level, then
the project's own checks (`make checks`), gathers the hand-off views in
`build/handoff/` (`make handoff`) and times them on their own (`make
check-handoff`); `SIGNOFF_ARGS=--release` applies the release bars, and
`SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`. At four
threads the partition's layout takes about a minute from the sources, the
top's synthesis about three and its layout about four, the spare, routed
ECO and final stages included, and release 1.3 rebuilds beside them in
about three; the whole target takes about 50 minutes, most of it in the two sign-off runs. Each layout stage
reruns only when the contents of its inputs change. `make spare-lists`
copies the spare lists and removed fillers to `doc/spares`, and `make
corr-clock-compare` and `make top-clock-compare` compare every register's
clock arrival with release 1.3's. `make corr-compare`, `make
corr-compare-cts` and `make corr-compare-grt` build the two arrangements of
the partition's middle macros as variants of their own and compare them.
`build/` is a link to a folder outside the checkout, made by hand.

`make release-1.1` to `make release-1.4` build the releases again from
their own commits, each in a folder of its own under `build/`, and check
them against their release runs' checksums in `release/`
(`doc/specification.rst`, Section 13). To sign a release off again, clone
its commit and run `make signoff THREADS=4 SIGNOFF_ARGS=--release` there.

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
