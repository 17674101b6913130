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

This is **release 1.0**, and both levels are **signed off**: `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of commit 19923db rebuilt them
from the sources to GDS and gave SIGNOFF PASS at the release bars for the
partition (run c9) and for the top (run t11), faults and rebuilt views
included; every check of the project's own passed (run f10), and the
hand-off views were written and timed on their own. Later commits up to the
tag `v1.0` change documents and one comment of the partition's sign-off
configuration only. The records are in `runs/c7-c9-release.rst`.

![Routed xeng_top, 393.1 x 261.4 um](doc/images/xeng_top_routed.png)

*Routed top `xeng_top` (run t10): PHY centred on the north edge, the two
corner-turn sets of four banks on either side of it, the four partitions in
one row along the south edge. The routed partition is shown in
`doc/images/xeng_corr_routed.png`.*

## Targets and results

Every figure comes from the release runs c9, t11 and f10 on commit
19923db, whose layouts equal those of runs c8, t10 and f9 (`runs/runs.rst`).
The limits are the specification's (`signoff/*.limits.toml`). Paths through
the accumulator macros and the corner-turn banks rest on typical-only timing
views, and the banks' power on the specification's 9 mW a macro, so those
slacks and the power and IR figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV | 941 ps | flat +31.2 ps; partition +31.2 ps and top +81.8 ps in sign-off | f10, c9, t11 |
| Hold at SS and FF, both modes | 0 ps | flat +3.4 ps at FF; partition +9.8 ps and top +3.4 ps in sign-off | f10, c9, t11 |
| Shift mode (10 ns), flat, `scan_en` timed | met | setup +2,708.1 ps at SS (`scan_en` to a partition's clock gate), hold +3.4 ps at FF; `scan_en` hold +75.7 ps SS, +21.8 ps FF | f10 |
| Throughput, workload run | at least 106.0 Msamples/s | 106.17 Msamples/s | c9, t11 |
| Insertion delay, flat | at most 595 ps | 551.7 ps SS, 399.9 ps TT, 315.5 ps FF | f10 |
| Skew, flat | at most 100 ps | 76.0 ps SS, 48.2 ps TT, 31.9 ps FF | f10 |
| PHY clock-pin lead over its registers | 140 to 340 ps at every corner | 290 to 320 ps SS, 219 to 237 ps TT, 181 to 193 ps FF | f10 |
| tu_sync from the chip's launch | setup and hold met | SS (launch 595 ps) +59.5 / +255.9 ps, FF (launch 282 ps) +312.9 / +50.0 ps | f10 |
| Static IR drop, core rails (banks at 9 mW, accumulator macros at their view's 5.86 mW) | 1% partition, 2% top | partition 0.76% VDD, 0.54% VSS; top 1.30% VDD, 1.36% VSS | c9, t11 |
| Static IR drop, VDDA at 60 mA | 2% | 1.29% (9.04 mV), own check in OpenROAD | f10 |
| Power on the workload, TT | none | partition 55.0 mW, top with partitions 297.3 mW | c9, t11 |
| Partition outline | one rectangle, 54%, pins north, M1-M6; goal 7,755 um2 | 56.538 x 137.16 um = 7,754.75 um2, pins north, M1-M6 | c9 |
| Top outline | about 3:2, PHY centred north, pins west, M1-M7, channels at most 12 um; goal 102,746 um2 | 393.12 x 261.36 um = 102,745.8 um2 (1.50), channels 10.8 um, crossing 32.0 um | t11 |
| SLVT share | at most 28% of cells | partition 5.44%, top's own cells 8.38%, flat 6.44% | f10 |
| Cells (ceilings) | 50,000 partition, 28,000 top | 9,717 partition, 8,834 top at synthesis | c9, t11 |
| Line and branch coverage, all runs | at least 90% each | 100% / 100% at both levels | c9, t11 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 29 of 30 and 18 of 20, top 29 of 30 and 19 of 20 | c9, t11 |
| Full scan | every flop, at most 1,500 per chain | 20 chains, 44 to 1,059 flops, shifted end to end; the 9 reset-synchronizer flops have no scan twin | f10 |
| DRC, LVS | no error class beyond a stock block's | pass at both levels | c9, t11 |
| Hand-off timing from the hand-off folder alone | sign-off's figures | 24 figures (both levels and flat, both modes, SS and FF) within 0.5 ps | f10 |

## Status

Closed:

- specification, interface, review table and integration notes (`doc/`);
- reference model and generated vector cases (`model/`, `tests/cases/`);
- RTL of both levels at full size and the testbench's twelve runs, which pass
  at both levels on the RTL and the netlists, with mutants and coverage
  within the bars;
- RTL freeze, declared at commit 4663cf2 (`runs/rtl-freeze.rst`);
- line and branch coverage in CI at both levels;
- release 1.0: both levels rebuilt from a clean checkout by `make signoff`
  with `--release`, SIGNOFF PASS for each (runs c9 and t11), the outline
  goals, the planted faults of every own check and the rebuilt generated
  files included, and the project's own checks passing (run f10): flat timing
  in both modes, insertion, skew, PHY balance, tu_sync from the chip's
  launch, scan shift through every chain, the reset check, the SLVT share,
  the VDDA drop at 60 mA and the hand-off timing;
- hand-off views of both levels in `build/handoff/` (`make handoff`): GDS,
  LEF, Liberty at SS, TT and FF, netlist, the signed-off SPEF, plain SDC for
  each mode and corner, the PHY and macro views, the partition's budgets and
  a checksum manifest.

Open: nothing is pending in sign-off.

Known weaknesses:

- the four-edge bound from bank read to partition input register is held by
  an RTL assertion in every run; on the netlists it rests on their proved
  equivalence with the RTL, because sign-off's design check bars a bench that
  reaches inside the design, and the bench's port checks do not see one
  extra cycle on that path;
- hold margins are small: +3.4 ps at FF in the top's sign-off and flat, on
  scan paths inside the merge FIFO; the PHY clock-pin lead has 20 ps of
  margin at SS that no step aims at;
- hold on tu_sync at FF is checked against a launch at 282 ps, the chip's
  595 ps scaled like the top's own fastest branch; a chip tree that is
  relatively faster at FF is not covered;
- the macros have typical-only views; the accumulator macros' power is their
  view's 5.86 mW, above the specified 5 mW, because sign-off takes no
  negative adjustment, and the banks' is the specified 9 mW added over their
  view; the VDDA drop models the PHY as one load at its centre;
- surviving mutants, within the bars (runs c9 and t11, the same as before):
  at the partition an accumulator read enable held on, which only adds
  reads that nothing uses, the reset of the dump-valid output register, whose
  one stale cycle falls while the top is in reset too, and the valid
  qualifier of the last beat, which the rule of consecutive beats makes
  redundant; at the top the same read enable and the write of the second
  entry of the merge's header queue (rtl/xeng_tx_merge.sv line 134): rounds
  alternate with the queue's tail, so that entry always holds round 1, and a
  mutant that never writes it differs only where its power-up value is 0. The
  round bit is redundant with the queue index there, which is a weakness of
  the RTL.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the reference model's
unit tests, sign-off's function checks (lock, design, bench, coverage,
mutants) at both levels, the partition through global placement with its hard-rule,
floorplan and scan checks, equivalence of the placed netlist with the RTL, and
sign-off's early checks of both levels. It takes about ten minutes.

`make signoff` rebuilds both levels from the sources to GDS, runs the sign-off
command on each, then the project's own checks (`make checks`), gathers the
hand-off views in `build/handoff/` (`make handoff`) and times them on their
own (`make check-handoff`); `SIGNOFF_ARGS=--release` applies the release
bars, and `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`.
The release run took 79 minutes on 15 cores (runs c9, t11, f10). Each layout stage reruns only when the contents of its inputs change.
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
| `checks/` | the project's own checks |
| `views/` | PHY views and their generator |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records and recorded sign-off figures |
| `tests/faults/` | planted faults of the project's own checks |
| `tools/` | tool bindings |
