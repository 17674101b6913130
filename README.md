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

The design is **not signed off**. The partition is routed; the top is placed.

![Routed xeng_corr partition, 56.5 x 137.2 um](doc/images/xeng_corr_routed.png)

*Routed partition `xeng_corr` (run c2): accumulator macros in two columns,
datapath between them, pins on the north edge.*

## Targets and results

Figures come from the runs in `runs/runs.rst`, each named with its run and
commit. The limits are the specification's (`signoff/*.limits.toml`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps | partition routed +29.6 ps; top placed -335.7 ps | c2 bc3f2dc; t1 f5c3246 |
| Hold at SS and FF | 0 ps | partition routed +26.5 ps SS, +9.8 ps FF; top not timed | c2 bc3f2dc |
| Throughput, workload run | at least 106.0 Msamples/s | 106.17 Msamples/s | bench workload, c593484 |
| Insertion delay, flat | at most 595 ps | partition alone 130 to 178 ps; flat not measured | c2 bc3f2dc |
| Skew | at most 100 ps | partition alone 51 ps with derates; flat not measured | c2 bc3f2dc |
| PHY clock-pin lead over its registers | 140 to 340 ps at every corner | not measured on the real netlist | none |
| APB 4.5 ns, tu_sync 470 ps budgets | as written in the SDC | sign-off sdc check passes (early) | CI, this commit |
| Partition outline | one rectangle, 54%, pins north, M1-M6 | 56.5 x 137.2 um, 54.6% placed, pins north, M1-M6 | c2 bc3f2dc |
| Top outline | about 3:2, PHY centred north, pins west, M1-M7, channels at most 12 um | 388.8 x 259.2 um (1.50), channels 10.8 um, crossing 31.0 um | t1 f5c3246 |
| SLVT share | at most 28% of cells | partition 4.3%, top 0.2% | c1 52385fb; t1 f5c3246 |
| Static IR drop | 3% per core rail (2% top, 1% partition), VDDA 2% | not run | none |
| Cells | 50,000 partition, 28,000 top (ceilings) | 9,692 partition, 6,898 top | c1; t1 |
| Full scan, chains | every flop, at most 1,500 per chain | partition 4 chains of 645 and 646 | c2 bc3f2dc |

## Status

Closed:

- specification, interface, review table and integration notes (`doc/`);
- reference model and generated vector cases (`model/`, `tests/cases/`);
- RTL of both levels at full size, and the testbench with eleven runs that pass
  at both levels, mutants within the bars;
- partition placed at 941 ps, routed with no violation, abstracts at SS, TT and
  FF, equivalence of the placed netlist proved;
- the constraints of both levels pass sign-off's early checks.

Open:

- top placement misses setup by 335.7 ps (run t1); the read cycle and the bank
  writes are being pipelined per set;
- top clock tree, routing and GDS, flat timing, PHY balance, IR drop, DRC and
  LVS, scan-shift and four-state simulations, a whole sign-off run at either
  level;
- coverage is in CI for neither level yet (it passes at the partition level
  when run by hand).

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the reference model's
unit tests, sign-off's function checks (lock, design, bench, mutants, goals)
at both levels, the partition through global placement with its hard-rule,
floorplan and scan checks, equivalence of the placed netlist with the RTL, and
sign-off's early checks of both levels.

`build/` is a link to a folder outside the checkout, made by hand. Other
targets: `make corr-route corr-final corr-abstract` (the partition to GDS and
its views), `make top-synth top-check top-image` (the top through placement).

Required tools: the installed `signoff` command (sign-off), OpenROAD-flow-scripts
for ASAP7 in `$FLOW_HOME`, OpenROAD and Verilator. The synthesis, layout,
simulation and equivalence tools, their versions and the steps each runs are
listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `sim/` | testbench, PHY and macro simulation models |
| `model/`, `tests/cases/` | reference model and its generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock and check scripts per level |
| `views/` | PHY and accumulator macro views and their generator |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and run records |
| `tools/` | tool bindings |
