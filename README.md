# Keokuk-FG

Keokuk-FG is the force-gather subsystem of a molecular dynamics accelerator, built in ASAP7 for a
core clock of 1.06 GHz (943 ps). It holds a node's reciprocal-space field grid of 32 x 32 x 16
points in 64 SRAMs (`fakeram_256x64`) and interpolates it onto the node's atoms with order-4
B-splines, returning one force per atom at a fixed latency of 22 cycles. The top, `keokuk_fg`
(582.336 x 288.09 um), holds the atom queue, the weight unit, the broadcast, the reduction, charge
scaling, grid-load distribution and a register ring in a strip along its north edge, above eight
copies (`u_part0` to `u_part7`) of one hardened partition, `bank_partition`, which holds eight SRAM
banks, the crossbar and two multiply lanes.

![Routed keokuk_fg without its power layers, run R5](runs/pictures/keokuk_fg_routed_small.png)

Release 1.0 is commit eee4feb, built from RTL by `make signoff` in a clean clone (run R1,
`runs/r1_release_1_0.rst`). **The design is not signed off.** The latest full run is R5
(`runs/r5_trunk_rebuild.rst`), a clean `make signoff` of commit 12be451. In it the partition gives
SIGNOFF PASS (29 checks). The top's run passed 29 checks and failed `electrical` on two data pins
over the slew limit at SS (346.6 and 320.5 ps against 320); two scripted ECO stages on its routed
top (a third slew pass and a flavour swap, `flow/keokuk_fg/slew_flavour.tcl`, not yet part of
`make signoff`) cleared them, and a whole `signoff run` of that layout gives SIGNOFF PASS (30
checks). Both levels of R5 therefore pass the `signoff` command. Of the project's
own checks, flat timing now fails only the grid-load and broadcast late budgets at `u_part4` (by
67.2 and 20.3 ps at SS), and the routed buses break the plan 541 times; scan shift, SLVT, floorplan
and wire density pass. The previous full run, R3 (`runs/r3_full_rebuild.rst`), passed the
`signoff` command at both levels, the top on a second run with a renewed record.

Commit a238e0c, after R5, closes the global router's gcells at the channel and die edges (route
guides on R4's tree: 9 breaches of the bus plan against 115) and judges the ECO's partition clock
balance at SS and FF together. No routed run of it has been made yet.

## Targets and results

The table below gives each target of the specification against the measured result of run R5
(commit 12be451) unless another run is named. Run records are in `runs/` (`runs/runs.rst` holds the
table of runs). Figures that rest on the partition abstract or the SRAM's typical-only model are
estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 943 ps, slack >= 0 | partition +7.8 ps; top +10.8 ps; flat across both levels +3.5 ps | R5, 12be451 |
| Hold at SS and FF | slack >= 0 | partition +12.3 ps (FF); top +14.8 ps (FF) after the slew ECO, +12.6 ps before it; flat +20.9 ps (SS), +12.8 ps (FF) | R5 |
| Throughput | 4 cycles an atom or fewer | 4 cycles | R5, bench `workload` |
| Latency | 28 cycles or fewer, equal for all | 22 cycles, spread 0 | R5, bench `workload` |
| Partition cells | about 24,000 (LANES chosen) | 21,259 at synthesis, LANES = 2 | R5 |
| Top cells | 30,267 (first synthesis, the corrected plan) | 31,220 at synthesis | R5 |
| Partition utilization | 56% at RTL freeze | 56.3% routed | R3 |
| SLVT share | 25% or less a level | partition 21.2%; top 19.4% | R5 |
| Static IR drop | 0.7% partition, 2.3% top | partition 0.33%; top 1.78% VDD, 1.46% VSS | R5 |
| DRC, LVS | clean | both levels 0, LVS clean | R5 |
| Slew | 320 ps data, 60 ps clock pins at TT | partition 0 pins over; top 0 after the slew ECO (2 over at SS, worst 346.6 ps, before it); top clock pins 47.9 ps | R5 |
| Port skew | 47.2 ps from the mean | partition 8.5 ps; top 37.6 ps | R5 |
| Partitions' mean clock arrivals | within 20 ps at SS | 19.8 ps (574.7 to 594.5 ps), 2.7 to 22.5 ps before the top's registers (597.2 ps); 27.3 ps at FF | R5, flat timing |
| Channels between partitions | 10 um or less | 8.64 um columns, 8.10 um rows | floorplan check, R2 |
| Coverage | 90% lines and branches | 100% lines, 99.2% branches | R3 |
| Mutants | 26 of 30, 14 of 20 | top 28/30, 19/20; partition 30/30, 19/20 | R3 |
| Scan | chains flushed at both levels | partition 4 chains, top 39 chains pass | R5 |
| Power, workload at TT | -- | top 299.8 mW, partition 33.8 mW | R5 |

## Closed and open

Closed: the specification, its reviews and the final-station change with its review, the
reference model, the RTL of both levels, the bench with its throughput and latency figures, the
constraints of both modes, the partition from RTL to GDS with SIGNOFF PASS, the top from RTL to GDS
with a scripted ECO that meets setup, hold, slew, port skew and clock slew at sign-off (SIGNOFF PASS on R3's layout and on R5's after its slew ECO), the register map
(`doc/interface.rst`), the integration notes with the port budgets of both modes
(`doc/integration.rst`), the repeater derivation (`doc/repeaters.rst`), and the hand-off views
(`make views`).

Open, each with its figure from run R5 and, for the own checks, its row in `signoff/pending`:

- Sign-off of the top: R5's own run failed `electrical` on two slew pins; the layout signs off
  only after two ECO stages run by hand from committed scripts (third slew pass, flavour swap),
  which `make signoff` does not yet include. A single clean `make signoff` that passes at both
  levels is still to be run.
- Flat timing: only the grid-load and broadcast late budgets at `u_part4` miss, by 67.2 and 20.3 ps
  at SS; `u_part4`'s registers are clocked 22.5 ps before the top's. Setup (+3.5 ps), hold (+20.9
  ps at SS, +12.6 ps at FF) and the shift budgets pass. The partitions' clock arrivals lie within
  19.8 ps at SS but 27.3 ps at FF: the branch down to the south row is mostly wire, which keeps its
  delay at FF while buffers halve theirs, so no choice of whole buffers holds both corners within
  20 ps.
- Routed buses: 541 breaches of the plan (R3 1,674, R4 1,015), 319 of them on three hops routed
  up the middle channel and the die's edges; every station is in its place.
- The register ring's clear can cross a ring reset badly (weakness W1 of `doc/design_review.rst`,
  section 3), which is not fixed. Weakness W2, where the reference model cleared `ERR_TAG`, is fixed
  at commit 5012daa, after the release, and covered by the `ring_regs` test.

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
| `make -C flow/keokuk_fg eco_slew` | two slew passes on the finished ECO result for the last slow hops (variants `eco_slew` and `eco_slew3`), then SLVT swaps of the drivers still over 318 ps (variant `eco_flavour`, the top that is signed off) |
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
