# Keokuk-FG

Keokuk-FG is the force-gather subsystem of a molecular dynamics accelerator, built in ASAP7 for a
core clock of 1.06 GHz (943 ps). It holds a node's reciprocal-space field grid of 32 x 32 x 16
points in 64 SRAMs (`fakeram_256x64`) and interpolates it onto the node's atoms with order-4
B-splines, returning one force per atom at a fixed latency of 22 cycles. The top, `keokuk_fg`
(582.336 x 288.09 um), holds the atom queue, the weight unit, the broadcast, the reduction, charge
scaling, grid-load distribution and a register ring in a strip along its north edge, above eight
copies (`u_part0` to `u_part7`) of one hardened partition, `bank_partition`, which holds eight SRAM
banks, the crossbar and two multiply lanes.

![Routed keokuk_fg without its power layers, run T11](runs/pictures/keokuk_fg_routed_small.png)

**The design is not signed off.** The partition gives SIGNOFF PASS (29 checks, run P05 at commit
de3f3bc, repeating P04). The top, rebuilt from synthesis in run T11, passes 25 checks of its whole
sign-off run, which ended SIGNOFF FAIL on hold (`slack`) and on `levels` (the partition's report
predated the RTL change; P05 renewed it), with `clocks` and `electrical` open. Rerun after P05,
`levels` passes and hold, slew and port skew stand open under their rows in `signoff/pending`. The project's
flat-timing and routed-bus checks fail. Each miss is listed under "Closed and open" below with its
figure, and each stands in `signoff/pending`.

## Targets and results

The table below gives each target of the specification against the latest measured result, with
the run and commit that gave it. Run records are in `runs/` (`runs/runs.rst` holds the table of
runs). Figures that rest on the partition abstract or the SRAM's typical-only model are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 943 ps, slack >= 0 | partition +7.8 ps; top +10.9 ps routed after the ECO (-0.9 ps before it); flat across both levels +7.8 ps | P04 fc8c7b5; T11 98c9bd7 |
| Hold at SS and FF | slack >= 0 | partition +12.3 ps (FF); top -2.3 ps (SS), -7.6 ps (FF) on 13 paths; flat -30.3 ps (SS), -22.6 ps (FF) on partition outputs to the column stations | P04; T11 |
| Throughput | 4 cycles an atom or fewer | 4 cycles | bench `workload`, 1f15dad |
| Latency | 28 cycles or fewer, equal for all | 22 cycles, spread 0 | bench `workload`, 1f15dad |
| Partition cells | about 24,000 (LANES chosen) | 21,267 at first synthesis, LANES = 2 | P01 |
| Top cells | 30,267 (first synthesis, the corrected plan) | 31,220 at synthesis | T11 |
| Partition utilization | 56% at RTL freeze | 55.2% placed, 56.3% routed | P04, T05 |
| SLVT share | 25% or less a level | partition 21.2%; top 19.9% | P04; T11 |
| Static IR drop | 0.7% partition, 2.3% top | partition 0.33%; top 1.78% VDD, 1.46% VSS | P04; T11 |
| DRC, LVS | clean | partition 0, LVS clean; top 0 on 343 of 1,711 windows, LVS clean | P04; T11 |
| Slew | 320 ps data, 60 ps clock pins at TT | top: 49 pins over at SS (worst 406 ps), clock pins pass | T11 |
| Port skew | 47.2 ps from the mean | 50.3 ps, 73 of 476 port registers over | T11 |
| Partitions' mean clock arrivals | within 20 ps at SS | 18.1 ps (T09: 105.4 ps) | T11, flat timing |
| Channels between partitions | 10 um or less | 8.64 um columns, 8.10 um rows | floorplan check, T11 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | T11 sign-off |
| Mutants | 26 of 30, 14 of 20 | top 28/30, 19/20; partition 30/30, 19/20 | T11 sign-off; v01 |
| Scan | chains flushed at both levels | partition 4 chains, top 39 chains (16,170 flops) pass | T11 |

## Closed and open

Closed: the specification, its reviews and the final-station change with its review, the
reference model, the RTL of both levels, the bench with its throughput and latency figures, the
constraints of both modes, the partition from RTL to GDS with SIGNOFF PASS, the top from RTL to GDS
with a scripted ECO, the register map (`doc/interface.rst`), the integration notes with the port
budgets of both modes (`doc/integration.rst`), the repeater derivation (`doc/repeaters.rst`), and
the hand-off views (`make views`).

Open, each with its figure from run T11:

- Hold at the top: -7.6 ps at FF on 13 paths from `u_part1/psum_data` to the column 1 station
  (sign-off), -30.3 ps at SS in flat timing. The top's tree clocks that station 87 ps after its
  registers' mean.
- Slew: 49 pins over 320 ps at SS (T09: 68), worst 406 ps, all on hops to or from the south row.
- Port skew: 73 of 476 port registers over 47.2 ps, worst 50.3 ps, the grid pin registers now
  standing below their pins near the clock root.
- Flat timing port budgets at SS in func: broadcast 16.9 ps late, grid load 77.0 ps late (one pin,
  `u_part4/load_valid`), `rst_n` 104.9 ps late; in shift the `u_part7` scan input 33.2 ps late
  and the `u_part4` one 10.2 ps early at FF. The partitions' mean clock arrivals lie within
  18.1 ps of each other at SS (T09: 105.4 ps), 17.6 to 35.7 ps before the top's registers.
- Routed buses: 1,242 breaches of the plan (T09: 2,810), wires off their corridors in the column
  channels and east-west wires in the row channel; every station is in its place.
- Two further ECO passes on T11's routed top were judged by sign-off (runs/t11). The second, with
  the port-skew and 15 ps hold fixes, met slack and port skew and left 21 clock pins 1.2 ps over
  their slew limit. The third, with repeaters at both ends of each slow south-row hop, left one
  data pin over the slew limit (341.6 ps) against 47. Both fixes are in the flow's one ECO pass.
- The register ring's clear can cross a ring reset badly (weakness W1 of `doc/design_review.rst`,
  section 3), which is not fixed. Weakness W2, where the reference model cleared `ERR_TAG`, is fixed
  at commit 5012daa and covered by the `ring_regs` test.
- Release 1.0 is the commit named so in the history. Its clean `make signoff` is run R1; until that
  run has ended, the figures above are those of the runs they name.

## RTL freeze

The RTL was frozen at commit d102aac. It has changed once since, at commit 1f15dad, where the final
station of the reduction was split into two stages after the routed path report of run T09 (821 ps
from clock to data on the final adder, -60.4 ps before the ECO); the change was reviewed like the
plan (`doc/design_review.rst`, section 2). An RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message.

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
| `make views` | hand-off views of both levels: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make flat` | flat timing of both levels, both modes, SS and FF, against the port budgets |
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
