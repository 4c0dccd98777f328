# Keokuk-FG

Keokuk-FG is the force-gather subsystem of a molecular dynamics accelerator, built in ASAP7 for a
core clock of 1.06 GHz (943 ps). It holds a node's reciprocal-space field grid of 32 x 32 x 16
points in 64 SRAMs (`fakeram_256x64`) and interpolates it onto the node's atoms with order-4
B-splines, returning one force per atom at a fixed latency of 22 cycles. The top, `keokuk_fg`
(582.336 x 288.09 um), holds the atom queue, the weight unit, the broadcast, the reduction, charge
scaling, grid-load distribution and a register ring in a strip along its north edge, above eight
copies (`u_part0` to `u_part7`) of one hardened partition, `bank_partition`, which holds eight SRAM
banks, the crossbar and two multiply lanes.

![Routed keokuk_fg without its power layers, run R3](runs/pictures/keokuk_fg_routed_small.png)

Release 1.0 is commit eee4feb, built from RTL by `make signoff` in a clean clone (run R1,
`runs/r1_release_1_0.rst`). **The design is not signed off.** The latest full run is R3
(`runs/r3_full_rebuild.rst`), a clean `make signoff` of commit 5fa6356 on a new machine, the first
with the second slew pass (stage `eco_slew`). In it the partition gives SIGNOFF PASS (29 checks).
The top passes 29 checks, slew included, and its whole run ended SIGNOFF FAIL on `record` alone,
because `runs/signoff.csv` still held an older hold figure. With that record renewed, a whole
`signoff run` of the top on the same layout gives SIGNOFF PASS (30 checks), so both levels of R3
pass the `signoff` command. The project's flat-timing and routed-bus checks fail on R3, and the
design is not signed off until they pass.

Run R4 (`runs/r4_top_derate_channels.rst`) rebuilt the top of commit c6e4020, which derates the
partition's view for early delays, gives the scan chain inputs their shift budget in the flow,
balances the partition clock pins on a table of the partition's clock arrival against slew, and
closes the column channels' vertical layers to global routing. On its first ECO pass flat setup,
flat hold and the shift budget pass, and the routed buses break the plan 1,011 times (R3: 1,674);
the grid-load and broadcast port budgets miss by up to 90.4 ps at SS, and 13 pins are over the slew
limit before the second pass. No whole sign-off of that commit has run yet.

## Targets and results

The table below gives each target of the specification against the measured result of run R3
(commit 5fa6356) unless another run is named. Run records are in `runs/` (`runs/runs.rst` holds the table of runs).
Figures that rest on the partition abstract or the SRAM's typical-only model are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 943 ps, slack >= 0 | partition +7.8 ps; top +11.2 ps (+5.2 ps routed before the ECO); flat across both levels -9.5 ps on the `force_data[54]` port (R4, first ECO pass: +7.8 ps) | R3, 5fa6356 |
| Hold at SS and FF | slack >= 0 | partition +12.3 ps (FF); top +13.7 ps (FF); flat -5.0 ps (SS), -1.4 ps (FF) on the partial-force return (R4, first ECO pass: +4.8 ps and +9.6 ps) | R3 |
| Throughput | 4 cycles an atom or fewer | 4 cycles | R3, bench `workload` |
| Latency | 28 cycles or fewer, equal for all | 22 cycles, spread 0 | R3, bench `workload` |
| Partition cells | about 24,000 (LANES chosen) | 21,259 at synthesis, LANES = 2 | R3 |
| Top cells | 30,267 (first synthesis, the corrected plan) | 31,220 at synthesis | R3 |
| Partition utilization | 56% at RTL freeze | 56.3% routed | R3 |
| SLVT share | 25% or less a level | partition 21.2%; top 19.4% | R3 |
| Static IR drop | 0.7% partition, 2.3% top | partition 0.33%; top 1.78% VDD, 1.46% VSS | R3 |
| DRC, LVS | clean | both levels 0, LVS clean | R3 |
| Slew | 320 ps data, 60 ps clock pins at TT | both levels 0 pins over; top clock pins 42.6 ps | R3 |
| Port skew | 47.2 ps from the mean | partition 8.5 ps; top 38.3 ps | R3 |
| Partitions' mean clock arrivals | within 20 ps at SS | 19.0 ps (550.9 to 569.9 ps), 18 to 37 ps before the top's registers (588.0 ps) | R3, flat timing |
| Channels between partitions | 10 um or less | 8.64 um columns, 8.10 um rows | floorplan check, R2 |
| Coverage | 90% lines and branches | 100% lines, 99.2% branches | R3 |
| Mutants | 26 of 30, 14 of 20 | top 28/30, 19/20; partition 30/30, 19/20 | R3 |
| Scan | chains flushed at both levels | partition 4 chains, top 39 chains pass | R3 |
| Power, workload at TT | -- | top 300.0 mW, partition 33.8 mW | R3 |

## Closed and open

Closed: the specification, its reviews and the final-station change with its review, the
reference model, the RTL of both levels, the bench with its throughput and latency figures, the
constraints of both modes, the partition from RTL to GDS with SIGNOFF PASS, the top from RTL to GDS
with a scripted ECO that meets setup, hold, slew, port skew and clock slew at sign-off (SIGNOFF PASS on R3's layout), the register map
(`doc/interface.rst`), the integration notes with the port budgets of both modes
(`doc/integration.rst`), the repeater derivation (`doc/repeaters.rst`), and the hand-off views
(`make views`).

Open, each with its figure from run R3 (and from R4's first ECO pass where it has one) and, for the
own checks, its row in `signoff/pending`:

- Sign-off of the top: R3's own whole run failed `record` only, on a stale hold figure in
  `runs/signoff.csv`; the second whole run on the same layout passed. A single clean `make signoff`
  that passes at both levels is still to be run.
- Flat timing: in R3 setup -9.5 ps at SS on the `force_data[54]` port, whose output delay flat
  timing counts from a register among both levels' (the partitions are clocked 18 to 37 ps before
  the top's registers); partial-force hold -5.0 ps at SS and -1.4 ps at FF, which comes from the
  partition view's single late clock-to-output arc; `u_part4/load_data[1]` 18.2 ps past its
  budget; in shift the `u_part7` scan input 148.7 ps past 2,500 ps. Commit c6e4020 addresses the
  first, second and fourth: on R4's first ECO pass flat setup (+7.8 ps), hold (+4.8 ps) and the
  shift budget (33.2 ps inside) pass, but the grid-load and broadcast late budgets miss by 90.4 and
  25.9 ps at `u_part4`, whose registers are clocked 38.5 ps before the top's: the partition branch
  came out of routing up to 110 ps late and the ECO's whole-buffer balance left the partitions
  35.4 ps apart.
- Routed buses: R3 1,674 breaches of the plan, nearly all on south-row hops that take the column
  channels and margins; every station is in its place. With those channels closed to M3, M5 and M7
  in global routing (c6e4020), R4's first ECO pass has 1,011, in the gcells that straddle a
  partition's edge.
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
| `make -C flow/keokuk_fg eco_slew` | a second ECO pass on the finished ECO result for the last slow hops, finished in the variant `eco_slew`, the top that is signed off |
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
