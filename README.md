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

This is **release 1.1**. It adds the station number: software writes
`STATION` (offset 0x040), the core keeps a copy with a valid flag, and every
transmit header carries them in bits 23:17 and 24, so that the array's
central receiver can tell the frames of its 128 stations apart
(`doc/interface.rst`, Sections 4.4 and 6.3). The top was changed by a
functional ECO on release 1.0's routed top, which keeps its placement, clock
tree, pins and outline, and the partition is release 1.0's, bit for bit
(`doc/specification.rst`, Section 13; `eco/`).

Both levels are **signed off**: `make signoff SIGNOFF_ARGS=--release` on a clean clone of commit 682cc9f, with `build/`
linked to an empty folder, rebuilt release 1.0 from its own commit, the
partition and the ECO top, and gave SIGNOFF PASS at the release bars for the
partition (run c11) and for the top (run t14, with the frozen check against
release 1.0); every check of the project's own passed (run f12), and the
hand-off views were written and timed on their own. The layouts of that run
are bit-identical to those of runs c10 and t13, and later commits change
documents and records only (`runs/t12-t14-release-1.1.rst`).

Release 1.0 is commit 19923db (runs c9, t11 and f10), and `make eco-base`
builds it again from that commit's tree and checks it against the release's
checksums (`eco/release-1.0.sha256`).

![Routed xeng_top, 393.1 x 261.4 um](doc/images/xeng_top_routed.png)

*Routed top `xeng_top` of release 1.1 (run t13): PHY centred on the
north edge, the two corner-turn sets of four banks on either side of it, the
four partitions in one row along the south edge. The cells that the ECO
added are shown in `doc/images/xeng_top_eco.png`, and the routed partition
in `doc/images/xeng_corr_routed.png`.*

## Targets and results

Every figure of the top comes from runs t13 and f11 on commit 749ba21,
which the release runs t14 and f12 on commit 682cc9f repeat; the partition's are release 1.0's (runs c8 and c9, repeated by c10 and c11), since
its layout is unchanged. `runs/runs.rst` lists the runs, and
`runs/t12-t14-release-1.1.rst` compares release 1.1 with release 1.0 figure
by figure. The limits are the specification's (`signoff/*.limits.toml`).
Paths through the accumulator macros and the corner-turn banks rest on
typical-only timing views, and the banks' power on the specification's 9 mW a
macro, so those slacks and the power and IR figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV | 941 ps | flat +31.2 ps; partition +31.2 ps and top +77.3 ps in sign-off | f11, c9, t13 |
| Hold at SS and FF, both modes | 0 ps | flat +3.3 ps at FF; partition +9.8 ps and top +3.3 ps in sign-off | f11, c9, t13 |
| Shift mode (10 ns), flat, `scan_en` timed | met | setup +2,704.9 ps at SS (`scan_en` to a partition's clock gate), hold +3.3 ps at FF; `scan_en` hold +78.5 ps SS, +22.9 ps FF | f11 |
| Throughput, workload run | at least 106.0 Msamples/s | 106.17 Msamples/s | c9, t13 |
| Insertion delay, flat | at most 595 ps | 551.8 ps SS, 399.9 ps TT, 316.7 ps FF | f11 |
| Skew, flat | at most 100 ps | 76.1 ps SS, 48.2 ps TT, 32.9 ps FF | f11 |
| PHY clock-pin lead over its registers | 140 to 340 ps at every corner | 289 to 319 ps SS, 219 to 237 ps TT, 181 to 193 ps FF | f11 |
| tu_sync from the chip's launch | setup and hold met | SS (launch 595 ps) +59.9 / +255.5 ps, FF (launch 282 ps) +313.1 / +49.9 ps | f11 |
| Static IR drop, core rails (banks at 9 mW, accumulator macros at their view's 5.86 mW) | 1% partition, 2% top | partition 0.76% VDD, 0.54% VSS; top 1.30% VDD, 1.36% VSS | c9, t13 |
| Static IR drop, VDDA at 60 mA | 2% | 1.29% (9.04 mV), own check in OpenROAD | f11 |
| Power on the workload, TT | none | partition 55.0 mW, top with partitions 297.3 mW | c9, t13 |
| Partition outline | one rectangle, 54%, pins north, M1-M6; goal 7,755 um2 | 56.538 x 137.16 um = 7,754.75 um2, pins north, M1-M6 | c9 |
| Top outline | about 3:2, PHY centred north, pins west, M1-M7, channels at most 12 um; goal 102,746 um2 | 393.12 x 261.36 um = 102,745.8 um2 (1.50), unchanged by the ECO | t13 |
| ECO kept release 1.0's layout | ports, pins, pin order, outline, placement and clock tree of release 1.0 | sign-off's frozen check passes: 281 cells added, 25 swept (listed), 0 resized, 0 moved, 1,200 nets routed again | t13 |
| ECO patch | about 25 flops, 150 to 400 cells | 32 flops, 281 cells | t13 |
| SLVT share | at most 28% of cells | partition 5.44%, top's own cells 8.30%, flat 6.43% | f11 |
| Cells (ceilings) | 50,000 partition, 28,000 top | 9,717 partition, 8,978 top at synthesis | c9, t13 |
| Line and branch coverage, all runs | at least 90% each | 100% / 100% at both levels | c9, t13 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 29 of 30 and 18 of 20, top 29 of 30 and 19 of 20 | c9, t13 |
| Full scan | every flop, at most 1,500 per chain | 20 chains, 65 to 1,066 flops, shifted end to end; the 9 reset-synchronizer flops have no scan twin | f11 |
| DRC, LVS | no error class beyond a stock block's | pass at both levels | c9, t13 |
| Hand-off timing from the hand-off folder alone | sign-off's figures | 24 figures (both levels and flat, both modes, SS and FF) within 0.5 ps, worst 0.49 ps | f12 |

## Status

Closed:

- specification, interface, review table and integration notes (`doc/`),
  with the change of release 1.1 and its review (findings CR-1 to CR-10,
  each with its covering run);
- reference model and generated vector cases (`model/`, `tests/cases/`);
- RTL of both levels at full size and the testbench's twelve runs, three of
  which now also run the STATION tests (`station`, `station_core_reset`,
  `station_apb_reset`); they pass at both levels on the RTL and the
  netlists, with mutants and coverage within the bars;
- release 1.0 (commit 19923db, runs c9, t11 and f10), rebuilt bit for bit
  from its own commit by `make eco-base`;
- the ECO stage (`eco/`, `make eco-patch`, `make eco-route`, `make
  top-final`): patch from the netlists, placement beside the loads with
  release 1.0 locked, clock from leaves that clock no PHY-facing register,
  scan into the nearest chain, repair of new nets only, incremental route
  and a fix on the routed wires, a database after each stage;
- release 1.1: SIGNOFF PASS for both levels from a clean checkout (runs c11
  and t14), the frozen check against release 1.0, equivalence with the 1.1
  netlist, the faults of every own check and the rebuilt generated files
  included, and the project's own checks passing (run f12): flat timing in
  both modes at SS, TT and FF, insertion, skew, PHY balance, tu_sync from the
  chip's launch, scan shift through every chain, the reset check, the SLVT
  share, the VDDA drop at 60 mA and the hand-off timing;
- hand-off views of both levels in `build/handoff/` (`make handoff`), the
  top's from the ECO database: GDS, LEF, Liberty at SS, TT and FF, netlist,
  the signed-off SPEF, plain SDC for each mode and corner, the PHY and macro
  views, the partition's budgets and a checksum manifest.

Open: nothing is pending in sign-off.

Known weaknesses:

- the four-edge bound from bank read to partition input register is held by
  an RTL assertion in every run; on the netlists it rests on their proved
  equivalence with the RTL, because sign-off's design check bars a bench that
  reaches inside the design, and the bench's port checks do not see one
  extra cycle on that path;
- hold margins are small: +3.3 ps at FF in the top's sign-off and flat, on
  scan paths inside the merge FIFO; the PHY clock-pin lead has 20 ps of
  margin at SS that no step aims at;
- hold on tu_sync at FF is checked against a launch at 282 ps, the chip's
  595 ps scaled like the top's own fastest branch; a chip tree that is
  relatively faster at FF is not covered;
- the macros have typical-only views; the accumulator macros' power is their
  view's 5.86 mW, above the specified 5 mW, because sign-off takes no
  negative adjustment, and the banks' is the specified 9 mW added over their
  view; the VDDA drop models the PHY as one load at its centre;
- the core's copy of STATION and its flag stand 84 to 262 um from their
  header bits, because every clock leaf near the transmit registers also
  clocks registers facing the PHY; their paths are buffered over that
  distance and meet setup, with the ECO's repair and fix stages;
- no register shows the copy's valid flag; software knows that the core has
  the number from the end of its write, and receivers read the flag;
- that no STATION request rises while `STATE.core_in_reset` is 1 rests on
  the RTL's load condition and is not asserted in the bench, which sees the
  ports alone;
- the adjacency of the two new synchronizer pairs in their chains is made by
  the ECO's stitch and shown in its log; no check tests it;
- surviving mutants, within the bars (runs c9 and t13, the same as
  in release 1.0): at the partition an accumulator read enable held on,
  which only adds reads that nothing uses, the reset of the dump-valid output
  register, whose one stale cycle falls while the top is in reset too, and
  the valid qualifier of the last beat, which the rule of consecutive beats
  makes redundant; at the top the same read enable and the write of the
  second entry of the merge's header queue (rtl/xeng_tx_merge.sv line 137):
  rounds alternate with the queue's tail, so that entry always holds round
  1, and a mutant that never writes it differs only where its power-up value
  is 0. The round bit is redundant with the queue index there, which is a
  weakness of the RTL.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the reference model's
unit tests, sign-off's function checks (lock, design, bench, coverage,
mutants) at both levels, the partition through global placement with its hard-rule,
floorplan and scan checks, equivalence of the placed netlist with the RTL, and
sign-off's early checks of both levels. It takes about ten minutes.

`make signoff` rebuilds the partition from the sources to GDS, release 1.0
from its own commit (`make eco-base`), and the top of release 1.1 as the ECO
on it, runs the sign-off command on each level, then the project's own checks (`make checks`), gathers the
hand-off views in `build/handoff/` (`make handoff`) and times them on their
own (`make check-handoff`); `SIGNOFF_ARGS=--release` applies the release
bars, and `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`.
The release run of release 1.1 took 79 minutes on 15 cores (runs c11, t14
and f12), 5.6 of them to build release 1.0 again. Each layout stage reruns only when the contents of its
inputs change. `make top-base-final` lays the present netlist out afresh in
the flow's base variant, for a release that is not an ECO.
`build/` is a link to a folder outside the checkout, made by hand.

Required tools: the installed `signoff` command (sign-off),
OpenROAD-flow-scripts for ASAP7 in `/opt/orfs/flow`, OpenROAD, OpenSTA, KLayout and
Verilator. The synthesis, layout, simulation and equivalence tools, their
versions and the steps each runs are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `sim/` | testbench, PHY and macro simulation models |
| `model/`, `tests/cases/` | reference model and its generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock and check scripts per level |
| `eco/` | ECO stage: release 1.0's checksums, change list, patch generator and the layout session's scripts |
| `checks/` | the project's own checks |
| `views/` | PHY views and their generator |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records and recorded sign-off figures |
| `tests/faults/` | planted faults of the project's own checks |
| `tools/` | tool bindings |
