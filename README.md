# Keokuk-FG

Keokuk-FG is the force-gather subsystem of a molecular dynamics accelerator, built in ASAP7 for a
core clock of 1.06 GHz (943 ps). It holds a node's reciprocal-space field grid of 32 x 32 x 16
points in 64 SRAMs (`fakeram_256x64`) and interpolates it onto the node's atoms with order-4
B-splines, returning one force per atom at a fixed latency of 22 cycles. The top, `keokuk_fg`
(582.336 x 288.09 um), holds the atom queue, the weight unit, the broadcast, the reduction, charge
scaling, grid-load distribution and a register ring in a strip along its north edge, above eight
copies (`u_part0` to `u_part7`) of one hardened partition, `bank_partition`, which holds eight SRAM
banks, the crossbar and two multiply lanes.

![Routed keokuk_fg without its power layers, run R14 (the same wiring as R12 and R13)](runs/pictures/keokuk_fg_routed_small.png)

Main's design is laid out in runs R13 and R14. R13 (`runs/r13_margin_flavour.rst`) is one
`make signoff` from an empty build, which built the partition from RTL and the top from synthesis
through every ECO stage at commit c3882f9. R14 (`runs/r14_port_window_fast.rst`) is `make
top_signoff` of commit a6f43f5 in a copy of R13's build: make's content stamps reran the top's last
ECO stage, whose port window step now moves only the late end of the clock window, then the top's
views, sign-off and own checks. Both levels give SIGNOFF PASS, the partition with 29 checks (R13)
and the top with 30 (R14). **The design is not signed off**: the project's routed-bus check fails
with 23 breaches, as listed below. Flat timing passes in both modes at SS and FF with every port
budget met, and the partitions' mean clock arrivals and the top's port registers lie within
17.6 ps at SS. Scan shift, SLVT, floorplan and wire density pass. Against Release 1.1 (commit
1721392, run R10, `runs/r10_release_1_1.rst`) the design has two changes: the register ring's
clear flag has a synchronizer of its own (weakness W1), and the scan swap keeps the stages of every
synchronizer wrapper off the scan chains by module, not by a list of instance names (runs R11 and
R12, `runs/r11_w1_scan_mend.rst`). The top's flavour stage draws its port registers into the clock
window at SS and then brings the paths under 12.8 ps of setup or 15.4 ps of hold back over those
marks by flavour swaps. Release 1.0 (commit eee4feb, run R1) did not run to its end as written.

## Targets and results

The table below gives each target of the specification against the measured result of run R14
(commit a6f43f5, the top) and run R13 (commit c3882f9, the partition and every top stage before
the last), with Release 1.1's figure (run R10) beside it.
Run records are in `runs/` (`runs/runs.rst` holds the table of runs). Figures that rest on the
partition abstract or the SRAM's typical-only model are estimates.

| Target | Limit | Measured | Release 1.1 (R10) | Run |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 943 ps, slack >= 0 | partition +7.8 ps; top +13.2 ps; flat across both levels +7.8 ps | +7.8; +12.3; +7.8 ps | R13, R14 |
| Hold at SS and FF | slack >= 0 | partition +12.3 ps (FF); top +15.3 ps (FF); flat +33.3 ps (SS), +12.9 ps (FF) | +12.3; +14.9; +28.1, +12.8 ps | R13, R14 |
| Throughput | 4 cycles an atom or fewer | 4 cycles | 4 | R14, bench `workload` |
| Latency | 28 cycles or fewer, equal for all | 22 cycles, spread 0 | 22, 0 | R14, bench `workload` |
| Partition cells | about 24,000 (LANES chosen) | 21,259 at synthesis, LANES = 2 | 21,259 | R13 |
| Top cells | 30,267 (first synthesis, the corrected plan) | 31,222 at synthesis, 2 more than R10 after the W1 change | 31,220 | R13 |
| Partition utilization | 56% at RTL freeze | 56.3% routed | 56.3% | R13 |
| SLVT share | 25% or less a level | partition 21.2%; top 19.5% | 21.2%; 19.5% | R13, R14 |
| Static IR drop | 0.7% partition, 2.3% top | partition 0.33%; top 1.78% VDD, 1.46% VSS | 0.33%; 1.78%, 1.46% | R13, R14 |
| DRC, LVS | clean | both levels 0, LVS clean | clean | R13, R14 |
| Slew | 320 ps data, 60 ps clock pins at TT | both levels 0 data pins over (top worst 300.6 ps); top clock pins 40.6 ps | 0 (304.0 ps); 51.4 ps | R14 |
| Port skew | 47.2 ps from the mean | partition 8.5 ps; top 31.2 ps | 8.5; 34.2 ps | R13, R14 |
| Clock window: partitions' and the top's port registers' mean arrivals | within 20 ps at SS | 17.6 ps (603.2 to 620.9 ps); partitions alone 6.9 ps; 41.8 ps at FF, not a target | 18.3 ps | R14, flat timing |
| Port budgets | 629 ps late, 20 ps early, both modes | met; tightest grid load late +17.5 ps (SS), partial force early +9.3 ps (FF) | +13.6, +10.0 ps | R14, flat timing |
| Routed buses | the bus plan | **missed**: 23 breaches | 29 | R14, `scripts/bus_plan.py` |
| Channels between partitions | 10 um or less | 8.64 um columns, 8.10 um rows | same | floorplan check, R2 |
| Coverage | 90% lines and branches | 100% lines, 99.2% branches | 100%, 99.2% | R14 |
| Mutants | 26 of 30, 14 of 20 | top 28/30, 19/20; partition 30/30, 19/20 | 28/30, 19/20; 30/30, 19/20 | R13, R14 |
| Scan | chains flushed at both levels | partition 4 chains; top 39 chains, 16,171 flops, its own `clk` chains 606 flops each and 607 in `scan_out[37]`, 78 on `ring_clk`; every synchronizer stage plain and on no chain | pass, 16,170 flops | R13, R14 |
| Power, workload at TT | -- | top 300.2 mW, partition 33.8 mW | 299.8, 33.8 mW | R13, R14 |

Against Release 1.1, the tightest port budget (partial force early at FF, +9.3 against +10.0 ps),
four other port budget margins of the Integration Notes and two bus slacks are smaller, each still
met (below). The top's power is 0.4 mW higher, which no target limits. The rest are the same or
better. The top's setup and hold slacks (+13.2 and +15.3 ps) come from the margin step of the
flavour stage; before it, in run R12, they were +8.4 and +11.2 ps.

## Closed and open

Closed: the specification, its reviews and the final-station change with its review, the
reference model, the RTL of both levels, the bench with its throughput and latency figures, the
constraints of both modes, both levels from RTL to GDS with SIGNOFF PASS at both levels (one
`make signoff` from an empty build in run R13, and the top's last stage again in run R14), flat
timing of both levels in both modes at SS and FF with every port budget met, the clock window of
the partitions and the top's port registers at SS (17.6 ps against 20 ps, run R14), weakness W1
through layout, the register map (`doc/interface.rst`), the integration notes
with the port budgets of both modes and the scan chains (`doc/integration.rst`), the repeater
derivation (`doc/repeaters.rst`), and the hand-off views (`make views`).

Open, each with its figure from run R14:

- Routed buses (row `bus_plan` of `signoff/pending`): 23 breaches of the plan (R10 29, R6 30, R5
  541, R3 1,674), 19 on the broadcast and 4 on the grid load, on 14 nets, every station in its
  place. They lie on south-row hops that come down M7 over the column to the west of their pin and
  cross the column channel in the row channel, and on strip wires just below the strip's edge over
  a column channel. Three attempts have failed: closing the row channel's crossings at global
  route (trial run R7, overflow), routing those nets again with the channels closed to the global
  router (the corridor stage in R8, same paths), and obstructing the channels for the detailed
  router too (two trials on R8's result). A probe of the global route after R10 found why the
  second attempt changed nothing: the incremental global route keeps a net's old guides while they
  still cover its pins. With the last repeaters of the 11 offending hops raised 22 um in the strip,
  the hops were routed afresh and 5 of them came straight down their column, while 6 still crossed
  a column channel in the row channel, where the row channel's M4 is crowded east of the channel.
  A full global route with the crossings closed and the repeaters raised is the attempt that these
  figures support (`runs/r10_release_1_1.rst`).
- The partitions' clock arrivals spread over 32.3 ps at FF (41.8 ps with the top's port
  registers), which no target limits; every early budget holds.
- Five port budget margins are smaller than Release 1.1's, each still met (Integration Notes,
  section 8): partial force early +9.3 ps (R10 +10.0), grid load early +23.1 ps (+24.8), `rst_n`
  late +106.8 ps (+110.9), `scan_in` early in shift +17.3 ps (+23.9) and `scan_out` early in
  shift +19.9 ps (+20.6). Two bus slacks through the partition ports are smaller too, with wide
  margins (Keokuk-FG Specification, section 7): partial-force setup +385.0 ps (+400.3) and
  grid-load hold +48.4 ps (+53.8). They come from building the top again after the W1 change (run
  R11 gave them within 0.5 ps, except `rst_n` late +99.7 ps and partial-force setup +389.8 ps),
  and the ECO stages hold the budgets with a 5 ps margin, not at R10's figures. The partial-force
  figure follows `u_part5`'s clock latency: flat timing reads the early arrival on the clock path
  derated early (0.95) against the partition's mean arrival, and `u_part5`'s mean at FF is 12.3 ps
  later than in R10; a probe moved the figure by +0.3 ps with its clock buffer one flavour faster
  (`runs/r13_margin_flavour.rst`, `runs/r14_port_window_fast.rst`).
- The margin step's own log read -1,988.7 ps of setup for one round, an artefact of the timer's
  incremental update whose cause was not traced; a fresh session and sign-off read the result's
  setup as +13.2 ps.
- Weakness W2, where the reference model cleared `ERR_TAG`, is fixed at commit 5012daa and covered
  by the `ring_regs` test.

## RTL freeze

The RTL was frozen at commit d102aac. It has changed twice since. At commit 1f15dad the final
station of the reduction was split into two stages after the routed path report of run T09 (821 ps
from clock to data on the final adder, -60.4 ps before the ECO), and the change was reviewed like
the plan (`doc/design_review.rst`, section 2). After Release 1.1, the clear flag of the register
ring got a synchronizer of its own on the `clk` side, for weakness W1 of the design review
(section 3), laid out in runs R11 to R14. An RTL change needs a reason from a report, a review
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
bench and mutants at both levels, an Icarus four-state reset check, an Icarus check of the clear
flag's crossing with metastable synchronizers, the scan simulation's synchronizer-stage rule on
small netlists (`tests/scan/sync_rule_test.py`), the partition's flow through
global placement with its flow checks, `signoff run --early` at both levels and the floorplan check.

| Command | What it does |
|---|---|
| `make check` | the CI checks above |
| `make cases` | regenerates tests/cases/ from the reference model in model/ |
| `make partition_place` | partition from RTL through detailed placement (ORFS, 12 threads) |
| `make top_place` | partition views, then the top through detailed placement |
| `make function` | bench, coverage and mutants at both levels |
| `make -C flow/keokuk_fg eco` | timing ECO on the routed top, finished in the variant `eco` |
| `make -C flow/keokuk_fg eco_slew` | two slew passes on the finished ECO result for the last slow hops (variants `eco_slew` and `eco_slew3`), the corridor stage, which trims the partitions' clock arrivals at SS and routes again the bus nets off the plan's corridors (variant `eco_corridor`), then SLVT swaps of the drivers still over 318 ps, flavour swaps of the leaf clock buffers that draw the top's port registers into the clock window at SS, and flavour swaps of data cells and registers on the paths under 12.8 ps of setup at SS or 15.4 ps of hold at FF, with the SLVT share held to 19.5% (variant `eco_flavour`, the top that is signed off) |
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
| tb/, tests/ | testbench, own SRAM model, generated vectors, four-state check, crossing check |
| model/ | bit-exact Python reference model and vector generator |
| constraints/ | SDC per level and mode (`func`, `shift`) and the flow's SDC |
| flow/ | ORFS configurations and hooks: synthesis, scan, floorplan, power grid, placement, clock tree, routing |
| designs/, signoff/ | design descriptions and sign-off configurations, locked limits, pending items |
| scripts/ | own checks and build utilities |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures |
