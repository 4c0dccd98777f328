# Keokuk-FG

Keokuk-FG is the force-gather subsystem of a molecular dynamics accelerator, built in ASAP7 for a
core clock of 1.06 GHz (943 ps). It holds a node's reciprocal-space field grid of 32 x 32 x 16
points in 64 SRAMs (`fakeram_256x64`) and interpolates it onto the node's atoms with order-4
B-splines, returning one force per atom at a fixed latency. The top, `keokuk_fg`, holds the atom
queue, the weight unit, the broadcast, the reduction, charge scaling, grid-load distribution and a
register ring, around eight copies (`u_part0` to `u_part7`) of one hardened partition,
`bank_partition`, which holds eight SRAM banks, the crossbar and two multiply lanes.

![Routed bank_partition](runs/pictures/bank_partition_routed.png)

The design is **not signed off**. The partition `bank_partition` is routed to GDS and its whole
sign-off run gives SIGNOFF PASS (28 checks, commit 9914e5f, run record runs/p04, repeated in
runs/t05 and runs/t06). The top is routed to GDS with every pipeline station of the bus plan held in
its place, and repaired by a scripted ECO on the routed database (runs/t09). Its whole sign-off run
ends SIGNOFF OPEN with 27 checks passed and two open: `electrical` on 68 pins over the 320 ps slew
limit at SS, all on long wires to the south-row partitions that run down the die's west and east
margins on M3; `clocks` on the port skew of 3 of 476 port registers (47.8 ps against 47.2 ps).
Setup (+2.05 ps at SS), hold (+3.78 ps), DRC, LVS, IR drop (1.77%) and equivalence pass. Flat
timing across both levels meets every bus (broadcast +91.5 ps, where run T06 missed by 49.2 ps) but
misses -2.5 ps of setup elsewhere and the grid-load, reset and broadcast port budgets by up to 67.6
ps. The flow now keeps the margins off M3 and M5 as well (run T10, routed as a trial without the ECO:
119 slew pins over at SS against 140 for T09 at the same stage); it has had no ECO or whole sign-off
run yet. Every open item is listed in
`signoff/pending`.

![Routed keokuk_fg](runs/pictures/keokuk_fg_routed.png)

## Targets and results

The table below gives each target of the specification against the latest measured result, with
the run that gave it. Placement figures rest on estimated parasitics and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 943 ps, slack >= 0 | partition +7.8 ps routed; top +2.05 ps routed after the ECO; flat across both levels -2.5 ps, buses +62.8 ps or more | runs/p04, runs/t09 |
| Hold at FF and SS | slack >= 0 | partition +12.3 ps (FF), +33.7 ps (SS) routed; top +3.78 ps, both modes; flat +3.8 ps (FF) | runs/p04, runs/t09 |
| Throughput | 4 cycles an atom or fewer | 4 cycles | bench `workload`, commit 6509d07 |
| Latency | 28 cycles or fewer, equal for all | 21 cycles, spread 0 | bench `workload`, commit 6509d07 |
| Partition cells | about 24,000 (LANES chosen) | 21,267 at first synthesis, LANES = 2 | runs/p01 |
| Top cells | about 16,000, ceiling 32,000 | 30,267 at synthesis | runs/t01 |
| Partition utilization | 56% at RTL freeze | 55.2% placed, 56.3% routed | runs/p04, runs/t05 |
| SLVT share | 25% or less a level | partition 21.2% routed, top 20.3% routed | runs/p04, runs/t09 |
| Static IR drop | 0.7% partition, 2.3% top | partition 0.33%; top 1.77% | runs/p04, runs/t09 |
| DRC, LVS | clean beyond stock rules | partition 0, LVS clean; top 0 on 343 of 1,711 windows, LVS clean | runs/p04, runs/t09 |
| Channels between partitions | 10 um or less | 8.64 um columns, 8.10 um rows | flow/keokuk_fg/config.mk |
| Coverage | 90% lines and branches | 100% lines, 100% branches (partition run) | runs/p04 |
| Mutants | 26 of 30, 14 of 20 | top 28/30, 19/20; partition 30/30, 19/20 | CI, commit 6509d07 |
| Slew, clock slew | 320 ps data, 60 ps clock pins at TT | top: 68 pins over at SS (worst 560 ps); clock pins pass | runs/t09 |
| Scan | chains flushed at both levels | partition 4 chains, top 39 chains (15,938 flops) pass on routed netlists | runs/t09 |

The run records are in `runs/` (`runs/runs.rst` holds the table of runs).

## Closed and open

Closed: the specification and its reviews, the reference model, the RTL of both levels (frozen, see
below), the bench with its throughput and latency figures, the constraints of both modes, the
partition from RTL to GDS with SIGNOFF PASS, and the top from RTL to GDS with a scripted ECO whose
sign-off passes 27 checks with every bus-plan station in its place (runs/t09). Open: the top's slew
misses and the bus plan's corridors, both on long wires down the margins and column channels (the
flow now keeps the margins clear, run T10, routed as a trial without its ECO); the port skew of three grid pin
registers; flat timing's -2.5 ps and its broadcast, grid-load and reset port budgets, which follow
a spread of 105 ps between the partitions' mean clock arrivals; the placed top's peak wire density.
Each stands in `signoff/pending` with its figures.

## RTL freeze

The RTL is frozen at commit d102aac, the last commit that changed `rtl/`. The runs at and after it (P03,
P04 and T01 onwards in `runs/runs.rst`) called for no RTL change: their misses lie in the flow, the
constraints and the floorplan, as their records give. From the freeze on, an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit message.

The outlines fixed at the freeze are derived in `doc/spec.rst` (sections 2.1 and 2.2):

| Level | Outline | Area |
|---|---|---|
| `bank_partition` | 136.512 x 112.32 um | 15,333 um2 (core 15,259 um2) |
| `keokuk_fg` die | 582.336 x 288.09 um | 167,765 um2 |

The partition's utilization is 55.2% after detailed placement and 56.3% routed, against the 56% of
the specification (run T05, which repeated run P04).

## Building and testing

The test command is `make check`. CI calls it through `.ci/run`. It runs the lock comparison, the
bench and mutants at both levels, an Icarus four-state reset check, the partition's flow through
global placement with its flow checks, `signoff run --early` at both levels and the floorplan check.

| Command | What it does |
|---|---|
| `make check` | the CI checks above |
| `make cases` | regenerates tests/cases/ from the reference model in model/ |
| `make partition_place` | partition from RTL through detailed placement (ORFS, 8 threads) |
| `make top_place` | partition views, then the top through detailed placement |
| `make function` | bench, coverage and mutants at both levels |
| `make -C flow/keokuk_fg eco` | timing ECO on the routed top, finished in the variant `eco` |
| `make signoff` | both levels to GDS with views, `signoff` and the own scripts (outside CI) |

Build results go to `build/`, which may be a link to a cache folder. Stages rerun when the content
of their inputs changes (`scripts/input_stamps.py`).

## Tools

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every
level), OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3. The flow's `make lvs` is not used.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file, `fg_pkg.sv` holds `LANES` |
| tb/, tests/ | testbench, own SRAM model, generated vectors, four-state check |
| model/ | bit-exact Python reference model and vector generator |
| constraints/ | SDC per level and mode (`func`, `shift`) and the flow's SDC |
| flow/ | ORFS configurations and hooks: synthesis, scan, floorplan, power grid, placement, clock tree, routing |
| designs/, signoff/ | design descriptions and sign-off configurations, locked limits, pending items |
| scripts/ | own checks and build utilities |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures |
