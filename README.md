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

The design is **not signed off**. Both levels have passed every sign-off
check on their final layouts: the partition with SIGNOFF PASS (run c4), and
the top in a whole run (t6) whose only failures were its two pending rows, for
DRC and the recorded figures, once nothing failed under them. Those rows are
removed, and no run was made after that. A `make signoff` from a clean
checkout, which the sign-off needs, has not been run.

![Routed xeng_top, 393.1 x 261.4 um](doc/images/xeng_top_routed.png)

*Routed top `xeng_top` (runs t5 and t6): PHY centred on the north edge, the two
corner-turn sets of four banks on either side of it, the four partitions in
one row along the south edge. The routed partition is shown in
`doc/images/xeng_corr_routed.png`.*

## Targets and results

Figures come from the runs listed in `runs/runs.rst`, each with its commit.
The limits are the specification's (`signoff/*.limits.toml`). Paths through
the accumulator macros and the corner-turn banks rest on typical-only timing
views, so their slacks, and the power and IR figures, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV | 941 ps | flat +29.6 ps; partition +36.5 ps and top +115.4 ps in sign-off | f3, c4, t6 |
| Hold at SS and FF, both modes | 0 ps | flat +7.7 ps at FF; partition +8.3 ps and top +2.3 ps in sign-off | f3, c4, t6 |
| Throughput, workload run | at least 106.0 Msamples/s | 106.17 Msamples/s | c3, t5 |
| Insertion delay, flat | at most 595 ps | 545.8 ps at SS | f3 |
| Skew, flat | at most 100 ps | 72.7 ps at SS | f3 |
| PHY clock-pin lead over its registers | 140 to 340 ps at every corner | 281 to 308 ps SS, 209 to 231 ps TT, 169 to 187 ps FF | f3 |
| tu_sync from the chip's launch | setup and hold met | SS (launch 595 ps) +70.2 / +250.5 ps, FF (launch 282 ps) +316.7 / +49.3 ps | f4 |
| Static IR drop | 1% partition, 2% top, 2% VDDA at 60 mA | partition 0.61% VDD, 0.43% VSS; top 1.85% VDD, 1.96% VSS, 0.004% VDDA | c3, t5 |
| Partition outline | one rectangle, 54%, pins north, M1-M6 | 56.5 x 137.2 um, 54.6% placed, pins north, M1-M6 | c2 |
| Top outline | about 3:2, PHY centred north, pins west, M1-M7, channels at most 12 um | 393.1 x 261.4 um (1.50), channels 10.8 um, crossing 32.0 um | t5 |
| SLVT share | at most 28% of cells | partition 2.7%, top 6.4% | f3 |
| Cells (ceilings) | 50,000 partition, 28,000 top | 9,684 partition, 8,841 top at synthesis | c3, t5 |
| Line and branch coverage, all runs | at least 90% each | 100% / 100% at both levels | 28fc1eb, in CI |
| Full scan | every flop, at most 1,500 per chain | 20 chains, 645 to 1,059 flops, shifted end to end; the 9 reset-synchronizer flops have no scan twin | f3 |
| DRC, LVS | no error class beyond a stock block's | pass at both levels | c4, t6 |

## Status

Closed:

- specification, interface, review table and integration notes (`doc/`);
- reference model and generated vector cases (`model/`, `tests/cases/`);
- RTL of both levels at full size and the testbench's twelve runs, which pass
  at both levels with mutants and coverage within the bars;
- RTL freeze, declared at commit 4663cf2 (`runs/rtl-freeze.rst`): later RTL
  changes need a reason from a report, a review finding or a failing test;
- line and branch coverage in CI at both levels;
- the partition: routed, abstracts at SS, TT and FF, SIGNOFF PASS (run c4);
- the top: routed with full scan, its GDS merged with the partitions, every
  sign-off check passing (run t6), figures in `runs/signoff.csv`;
- flat timing, insertion, skew, PHY balance, tu_sync from the chip's launch,
  scan shift through every chain, the reset check and the SLVT share, by the
  project's own checks (`make checks`, run f3).

Open:

- `make signoff` from a clean checkout, and a whole top run after the pending
  rows were removed;

Known weaknesses:

- the top's hold slack at FF is 2.3 ps in sign-off (scan_in[16] into a scan
  flop), and the PHY clock-pin lead has 32 ps of margin at SS that no step
  aimed at;
- hold on tu_sync at FF is checked against a launch at 282 ps, the chip's
  595 ps scaled like the top's own fastest branch; a chip tree that is
  relatively faster at FF is not covered;
- surviving mutants, within the bars: at the partition (run c3) an
  accumulator read enable held on, which only adds reads that nothing uses,
  the reset of the dump-valid output register, whose one stale cycle falls
  while the top is in reset too, and the valid qualifier of the last beat,
  which the rule of consecutive beats makes redundant; at the top (run t5)
  the same read enable and the write of the second entry of the merge's
  header queue (rtl/xeng_tx_merge.sv line 134): rounds alternate with the
  queue's tail, so that entry always holds round 1, and a mutant that never
  writes it differs only where its power-up value is 0. The round bit is
  redundant with the queue index there, which is a weakness of the RTL.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the reference model's
unit tests, sign-off's function checks (lock, design, bench, mutants, goals)
at both levels, the partition through global placement with its hard-rule,
floorplan and scan checks, equivalence of the placed netlist with the RTL, and
sign-off's early checks of both levels. It takes about ten minutes.

`make signoff` rebuilds both levels from the sources to GDS, runs the sign-off
command on each, and then the project's own checks (`make checks`). `build/`
is a link to a folder outside the checkout, made by hand.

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
