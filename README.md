# Keokuk-FG

Keokuk-FG is the force-gather subsystem of a molecular dynamics accelerator, built in ASAP7 for a
core clock of 1.06 GHz (943 ps). It holds a node's reciprocal-space field grid of 32 x 32 x 16
points in 64 SRAMs (`fakeram_256x64`) and interpolates it onto the node's atoms with order-4
B-splines, returning one force per atom at a fixed latency of 22 cycles. The top, `keokuk_fg`
(582.336 x 288.09 um), holds the atom queue, the weight unit, the broadcast, the reduction, charge
scaling, grid-load distribution and a register ring in a strip along its north edge, above eight
copies (`u_part0` to `u_part7`) of one hardened partition, `bank_partition`, which holds eight SRAM
banks, the crossbar and two multiply lanes.

![Routed keokuk_fg without its power layers, run R6](runs/pictures/keokuk_fg_routed_small.png)

Release 1.0 is commit eee4feb, built from RTL by `make signoff` in a clean clone (run R1,
`runs/r1_release_1_0.rst`). **The design is not signed off**: the project's routed-bus check fails
and one clock target is missed, as listed below. The latest full run is R6
(`runs/r6_port_budgets.rst`), `make signoff` of commit edc3fcf in a fresh clone, whose build began
with run R5's partition stages (no partition input had changed) and ran every stage of the top. In
it both levels give SIGNOFF PASS: the partition with 29 checks, also under the release bars
(`--release`), and the top with 30 checks on a second whole run after its record of figures was
renewed (its first failed only `record`, on a wire length 2.5% shorter than the recorded one). Of
the project's own checks, flat timing now passes in both modes at SS and FF with every port budget
met, and scan shift, SLVT, floorplan and wire density pass; the routed buses break the plan 30 times
(R5: 541), and the partitions' mean clock arrivals lie within 22.9 ps of each other at SS against
the 20 ps target.

## Targets and results

The table below gives each target of the specification against the measured result of run R6
(commit edc3fcf) unless another run is named. Run records are in `runs/` (`runs/runs.rst` holds the
table of runs). Figures that rest on the partition abstract or the SRAM's typical-only model are
estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 943 ps, slack >= 0 | partition +7.8 ps; top +12.3 ps; flat across both levels +5.7 ps | R6, edc3fcf |
| Hold at SS and FF | slack >= 0 | partition +12.3 ps (FF); top +14.9 ps (FF); flat +21.3 ps (SS), +12.9 ps (FF) | R6 |
| Throughput | 4 cycles an atom or fewer | 4 cycles | R6, bench `workload` |
| Latency | 28 cycles or fewer, equal for all | 22 cycles, spread 0 | R6, bench `workload` |
| Partition cells | about 24,000 (LANES chosen) | 21,259 at synthesis, LANES = 2 | R6 |
| Top cells | 30,267 (first synthesis, the corrected plan) | 31,220 at synthesis | R6 |
| Partition utilization | 56% at RTL freeze | 56.3% routed | R6 |
| SLVT share | 25% or less a level | partition 21.2%; top 19.5% | R6 |
| Static IR drop | 0.7% partition, 2.3% top | partition 0.33%; top 1.78% VDD, 1.46% VSS | R6 |
| DRC, LVS | clean | both levels 0, LVS clean | R6 |
| Slew | 320 ps data, 60 ps clock pins at TT | both levels 0 data pins over; top clock pins 51.1 ps | R6 |
| Port skew | 47.2 ps from the mean | partition 8.5 ps; top 34.2 ps | R6 |
| Partitions' mean clock arrivals | within 20 ps at SS | **missed**: 22.9 ps (581.1 to 604.0 ps), 6.0 to 28.9 ps before the top's registers (610.0 ps); 25.5 ps at FF. Every port budget is met | R6, flat timing |
| Port budgets | 629 ps late, 20 ps early, both modes | met; tightest grid load late +3.4 ps (SS), partial force early +10.4 ps (FF) | R6, flat timing |
| Routed buses | the bus plan | **missed**: 30 breaches (R5 541) | R6, `scripts/bus_plan.py` |
| Channels between partitions | 10 um or less | 8.64 um columns, 8.10 um rows | floorplan check, R2 |
| Coverage | 90% lines and branches | 100% lines, 99.2% branches | R3 |
| Mutants | 26 of 30, 14 of 20 | top 28/30, 19/20; partition 30/30, 19/20 | R3 |
| Scan | chains flushed at both levels | partition 4 chains, top 39 chains pass | R6 |
| Power, workload at TT | -- | top 299.8 mW, partition 33.8 mW | R6 |

## Closed and open

Closed: the specification, its reviews and the final-station change with its review, the
reference model, the RTL of both levels, the bench with its throughput and latency figures, the
constraints of both modes, both levels from RTL to GDS with `make signoff` and SIGNOFF PASS (run
R6; the top after its record of figures was renewed, see below), flat timing of both levels in both
modes at SS and FF with every port budget met, the register map (`doc/interface.rst`), the
integration notes with the port budgets of both modes (`doc/integration.rst`), the repeater
derivation (`doc/repeaters.rst`), and the hand-off views (`make views`).

Open, each with its figure from run R6 and its row in `signoff/pending`:

- Routed buses: 30 breaches of the plan (R5 541, R3 1,674), every station in its place. 21 are
  east-west runs in the row channel outside the column spans, on south-row hops brought down M7 over
  the column to the west of their partition; 9 are east-west runs just below the strip's edge over a
  column channel. Closing the row channel's crossings (trial run R7) made global route overflow.
- Partitions' clock spread: 22.9 ps at SS against the 20 ps target (R5: 19.8 ps) and 25.5 ps at
  FF. The branch down to the south row is mostly wire, which keeps its delay at FF while buffers
  halve theirs, so no choice of whole buffers holds both corners within 20 ps. The port budgets
  that the target protects are all met.
- The top's `record` check failed in R6's own run, on a wire length 2.5% under the figure that
  `runs/signoff.csv` held from run R3 (925,514 against 949,558 um); with the record renewed from R6,
  a second whole run of the top on the same layout gives SIGNOFF PASS with 30 checks.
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
| `make partition_place` | partition from RTL through detailed placement (ORFS, 12 threads) |
| `make top_place` | partition views, then the top through detailed placement |
| `make function` | bench, coverage and mutants at both levels |
| `make -C flow/keokuk_fg eco` | timing ECO on the routed top, finished in the variant `eco` |
| `make -C flow/keokuk_fg eco_slew` | two slew passes on the finished ECO result for the last slow hops (variants `eco_slew` and `eco_slew3`), the corridor stage, which trims the partitions' clock arrivals at SS and routes again the bus nets off the plan's corridors (variant `eco_corridor`), then SLVT swaps of the drivers still over 318 ps (variant `eco_flavour`, the top that is signed off) |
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
