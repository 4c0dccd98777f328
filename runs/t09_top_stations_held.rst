==================================================================
T09 Top with every planned station held, routed, ECO and sign-off
==================================================================

Run T08 held only the broadcast middle station and lost setup on the reduction. This run holds
the five stations that the bus plan places (``STATION_ANCHORS = launch middle pair0 pair1 final``
in ``flow/keokuk_fg/config.mk``, commit 4a1e386): the broadcast launch registers over column 0,
the middle station and the final adder at the middle of the strip, and each pair station over the
column channel between its two columns. Each is held FIRM on a grid of rows and sites in a 36 x 18
um box through global placement and released for detailed placement. The column-channel layer
adjustment of T07 is in the flow as well. The top was built from its floorplan to GDS (ORFS, 6
threads, variant ``anchor``, then taken as the base variant), and the ECO (``make -C
flow/keokuk_fg eco``, commit bdaf1d2) ran on its routed database.

Flow figures
============

From the flow's own logs (setup WNS at SS, hold WNS at FF):

=========================  ===============  ===============  ===============
Stage                      T06              T08 (trial)      T09
=========================  ===============  ===============  ===============
after the tree             +14.6 / +14.2    -61.1 / +14.8    +15.7 / +14.7
global route               -22.0 / +15.0    -70.2 / --       -24.6 / +15.0
routed, final report       -22.92           --               -60.44 (TNS -545.03)
after the ECO              +7.3 (sign-off)  --               +2.0 / +3.8
=========================  ===============  ===============  ===============

At global route the slew repair found 683 nets and inserted 978 buffers (T06: 854 and 1,306), with
no overflow (M7 usage 17.6%). Detailed routing took 55.7 minutes and ended with no violation.

The routed top missed setup by 60.4 ps on the final adder, ``u_reduction/pair_sum[1]`` to
``u_reduction/sum[30]``. The logic of that stage (a carry-save level and a 33-bit carry chain) takes
821 ps from clock to data, but its launch clock arrives 152 ps after its capture clock (630.1 against
478.1 ps at SS): the pair 0 station's leaf hangs below a branch of the tree that drives 29.9 fF with
73 ps of slew, where the final adder's leaf is reached through lightly loaded buffers. The ECO
(41.9 minutes) delayed the clock of 22 registers by 1 to 5 buffers each (useful skew on the final
adder and charge scaling), split one clock leaf (``clknet_leaf_40_clk``, one far sink), added 167
cells and resized 11, with no router violation. Its own timing after the ECO: setup +2.0 ps at SS,
hold +3.8 ps at FF. The ECO variant's final report gives setup +2.05 ps and 68 pins over the slew
limit, the worst ``place19804/A`` at 560.1 ps.

Stations
========

The routed-bus check (``scripts/bus_plan.py``) on the ECO's database finds every held station in
its place:

======================  ========  ===============  =========
Station                 Median x  Plan             Misplaced
======================  ========  ===============  =========
broadcast launch        72.7      over column 0    0
broadcast middle        289.6     291.2 +- 36.3    0
pair 0                  145.3     146.0 +- 36.3    0
pair 1                  435.2     436.3 +- 36.3    0
final adder             289.1     291.2 +- 36.3    0
grid pin register       288.9     291.2 +- 36.3    28
======================  ========  ===============  =========

(T06: middle 154, pair 0 99, pair 1 88 and the final adder 101 misplaced.) The check still fails, on
2,810 routing breaches (3,053 in T06): wires off their corridors (1,024 on the broadcast, mostly M3
and M5 down the west and east margins and the column channels), east-west wires in the row channel
off the column spans, and 28 grid pin registers outside the middle.

The slew misses lie on the same wires. The two worst after the ECO, ``u_part4/bcast_data[47]`` and
``u_part7/load_data[141]``, each run 123 um down the west or east margin on M3 (the margins, 5 um
wide, were not in the region adjustment of T07), driven by a BUFx2 that repair left there. Run T10
trials the margins at global route.

Sign-off
========

A whole ``signoff run signoff/keokuk_fg.toml -j 6 --record`` on the ECO variant (38 minutes, most of
it the DRC deck) ended::

    SIGNOFF OPEN keokuk_fg (not signed off): 27 passed; open: clocks, electrical

Both open checks have rows in ``signoff/pending``; the run read the rows written for T06, so its
excerpt (``runs/excerpts/t09_keokuk_fg_signoff.txt``) shows their old text:

- electrical: 68 pins over the 320 ps slew limit at SS, 47 at TT and 39 at FF (T06: 53, 35, 27),
  worst ``place19804/A`` at 560.1 ps and ``u_part7/load_data[141]`` at 463.6 ps, both on the
  margin wires above.
- clocks: the clock-pin slew item of T06 (4 pins at 64.3 ps) now passes. The port-skew item fails
  in func at SS on ``clk``: ``u_load_dist/pin_data[27]`` is clocked 47.8 ps after the port
  registers' mean (590.3 against 542.6 ps), where 47.2 ps is allowed; 3 of 476 port registers are
  over.

Passed: setup +2.05 ps at SS and hold +3.78 ps (slack, both modes, every corner), DRC (343 of 1,711
windows), LVS, IR drop 1.77% on VDD and 1.46% on VSS, equivalence, routing, power 298.5 mW, and the
bench, coverage and mutant checks. The figures are in ``runs/signoff.csv``.

Own checks
==========

On the ECO's database and the views written from it:

- scan shift simulation: PASS, 39 chains (the top's 7 and the partitions' 32 through their views).
  The views step's scan trace first failed on this top: it stopped at the partitions' ``scan_in``
  pins, at the AND2 gates that hold the top chains' ends with ``scan_mode``, and at a ``force_data``
  port that a chain's net drives as well. ``flow/common/scan_trace.tcl`` now follows all three
  (commit 8b137cd); the partition's trace is unchanged.
- SLVT share: 20.3% of logic cells, PASS.
- floorplan check: PASS.
- wire density on ``3_place.odb``: peak 2.327 at (131.76, 239.76) um, 99th percentile 0.970,
  FAIL on the peak (limit 2.0); T08 had 2.758 and 0.943.
- flat timing (``scripts/flat_timing.sh``): FAIL, figures below.
- routed-bus check: FAIL, 2,810 breaches, above.

Flat timing, functional mode, worst slack through the partition ports:

====================  ===============  ===============
Bus                   Setup at SS      Hold at FF
====================  ===============  ===============
weight broadcast      +91.5 ps         +17.0 ps
partial-force return  +226.7 ps        +12.5 ps
grid load             +62.8 ps         +10.4 ps
====================  ===============  ===============

The broadcast went from -49.2 ps (T06) to +91.5 ps. The worst setup of the whole flat design is
-2.5 ps at SS and the worst hold +3.8 ps at FF. Port budgets at SS: broadcast arrivals up to 1.3 ps
and grid load 18.2 ps after the 629 ps budget, ``rst_n`` 67.6 ps after it, and ``scan_in`` 78.6 ps
after it in functional mode, where the specification gives the scan ports no budget. At FF the
broadcast and grid-load inputs of ``u_part1`` arrive 0.5 and -1.0 ps after the partition's mean
clock, inside the 20 ps hold budget, although hold there is met (+17.0 and +10.4 ps). The
partitions' mean clock arrivals in flat timing spread from 491.6 ps (``u_part6``) to 597.0 ps
(``u_part1``) at SS, where the flow balanced their pins to within 20 ps after the tree: the budgets'
misses follow that spread.
