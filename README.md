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

Both levels are **signed off**: `make signoff` on a clean checkout of commit
aa0d2c8 rebuilt them from the sources to GDS and gave SIGNOFF PASS for the
partition (run c6) and for the top (run t8), with the lock and record checks
included, every check of the project's own passed (run f7), and the hand-off
views were written. Every figure equals that of runs c5, t7 and f6 on commit
222f908, whose layouts are bit-identical. The records are in
`runs/c5-t7-clean-signoff.rst`.

![Routed xeng_top, 393.1 x 261.4 um](doc/images/xeng_top_routed.png)

*Routed top `xeng_top` (run t7): PHY centred on the north edge, the two
corner-turn sets of four banks on either side of it, the four partitions in
one row along the south edge. The routed partition is shown in
`doc/images/xeng_corr_routed.png`.*

## Targets and results

Figures come from the runs listed in `runs/runs.rst`, each with its commit;
runs c5, t7 and f6 are of commit 222f908, and runs c6, t8 and f7 of commit
aa0d2c8 gave the same figures. The limits are the specification's
(`signoff/*.limits.toml`). Paths through the accumulator macros and the
corner-turn banks rest on typical-only timing views, and their power on the
specification's 9 and 5 mW a macro, so those slacks and the power and IR
figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV | 941 ps | flat +29.6 ps; partition +36.5 ps and top +95.5 ps in sign-off | f6, c5, t7 |
| Hold at SS and FF, both modes | 0 ps | flat +4.0 ps at FF; partition +8.3 ps and top +4.5 ps in sign-off | f6, c5, t7 |
| Shift mode (10 ns), flat | met | setup +4,256.1 ps, hold +4.0 ps at FF | f6 |
| Throughput, workload run | at least 106.0 Msamples/s | 106.17 Msamples/s | c5, t7 |
| Insertion delay, flat | at most 595 ps | 549.9 ps at SS | f6 |
| Skew, flat | at most 100 ps | 69.8 ps at SS | f6 |
| PHY clock-pin lead over its registers | 140 to 340 ps at every corner | 294 to 304 ps SS, 221 to 231 ps TT, 181 to 189 ps FF | f6 |
| tu_sync from the chip's launch | setup and hold met | SS (launch 595 ps) +54.4 / +260.2 ps, FF (launch 282 ps) +313.0 / +50.1 ps | f6 |
| Static IR drop at 9 mW a bank and 5 mW an accumulator macro | 1% partition, 2% top, 2% VDDA at 60 mA | partition 0.65% VDD, 0.46% VSS; top 1.14% VDD, 1.19% VSS, 0.004% VDDA | c5, t7 |
| Power on the workload, TT | none | partition 48.2 mW, top with partitions 269.8 mW | c5, t7 |
| Partition outline | one rectangle, 54%, pins north, M1-M6 | 56.5 x 137.2 um, 54.6% placed, pins north, M1-M6 | c5 |
| Top outline | about 3:2, PHY centred north, pins west, M1-M7, channels at most 12 um | 393.1 x 261.4 um (1.50), channels 10.8 um, crossing 32.0 um | t7 |
| SLVT share | at most 28% of cells | partition 2.7%, top's own cells 8.9%, flat 4.9% | f6 |
| Cells (ceilings) | 50,000 partition, 28,000 top | 9,684 partition, 8,841 top at synthesis | c5, t7 |
| Line and branch coverage, all runs | at least 90% each | 100% / 100% at both levels | c5, t7 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 29 of 30 and 18 of 20, top 29 of 30 and 19 of 20 | c5, t7 |
| Full scan | every flop, at most 1,500 per chain | 20 chains, 44 to 1,059 flops, shifted end to end; the 9 reset-synchronizer flops have no scan twin | f6 |
| DRC, LVS | no error class beyond a stock block's | pass at both levels | c5, t7 |

## Status

Closed:

- specification, interface, review table and integration notes (`doc/`);
- reference model and generated vector cases (`model/`, `tests/cases/`);
- RTL of both levels at full size and the testbench's twelve runs, which pass
  at both levels on the RTL and the netlists, with mutants and coverage
  within the bars;
- RTL freeze, declared at commit 4663cf2 (`runs/rtl-freeze.rst`): later RTL
  changes need a reason from a report, a review finding or a failing test;
- line and branch coverage in CI at both levels;
- both levels rebuilt from a clean checkout by `make signoff`, with SIGNOFF
  PASS for each (runs c6 and t8) and the project's own checks passing (run
  f7): flat timing in both modes, insertion, skew, PHY balance, tu_sync from
  the chip's launch, scan shift through every chain, the reset check and the
  SLVT share;
- hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF, SDC), gathered by `make handoff`.

Open: nothing is pending in sign-off.

Known weaknesses:

- the four-edge bound from bank read to partition input register is held by
  an RTL assertion in every run; on the netlists it rests on their proved
  equivalence with the RTL, because sign-off's design check bars a bench that
  reaches inside the design, and the bench's port checks do not see one
  extra cycle on that path;
- hold margins are small: +4.5 ps at FF in the top's sign-off and +4.0 ps
  flat, both on scan paths inside the merge FIFO; the PHY clock-pin lead has
  36 ps of margin at SS that no step aims at;
- hold on tu_sync at FF is checked against a launch at 282 ps, the chip's
  595 ps scaled like the top's own fastest branch; a chip tree that is
  relatively faster at FF is not covered;
- the macros' power is the specification's figure, added over their Liberty
  views, and no macro has a view at SS or FF;
- surviving mutants, within the bars (runs c5 and t7, the same as in c3 and
  t5): at the partition an accumulator read enable held on, which only adds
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
command on each (the partition's beside the top's layout), and then the
project's own checks (`make checks`), and gathers the hand-off views in
`build/handoff/` (`make handoff`); it took 45 minutes on 15 cores (run t8). Each layout stage reruns only when the contents of its inputs change.
`build/` is a link to a folder outside the checkout, made by hand.

Required tools: the installed `signoff` command (sign-off),
OpenROAD-flow-scripts for ASAP7 in `/opt/orfs/flow`, OpenROAD, KLayout and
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
| `views/` | PHY and accumulator macro views and their generator |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records and recorded sign-off figures |
| `tools/` | tool bindings |
