=====================================================================
T08 Trial: column-channel layers and the middle station held in place
=====================================================================

Commit f501884 put two changes into the top flow and rebuilt the top from its floorplan
(``make -C flow/keokuk_fg final``, 6 threads):

- the global-routing region adjustment of run T07 (M3 and M5 at a tenth of their capacity over the
  three column channels between the rows' outer edges), now derived from the partitions' places in
  ``flow/keokuk_fg/global_route_layers.tcl``;
- the 159 registers of the broadcast middle station held FIRM on a grid at the middle of the strip
  (x = 291.2 um +- 18.0) through global placement, and released for detailed placement
  (``flow/keokuk_fg/station_anchor.tcl``).

Figures of the flow's own log (setup WNS at SS, hold WNS at FF):

=====================  ===============  ===============
Stage                  T06              T08
=====================  ===============  ===============
after the tree         +14.6 / +14.2    -61.1 / +14.8
global route           -22.0 / +15.0    -70.2 / --
=====================  ===============  ===============

At global route the slew repair found 489 nets (854 in T06) and inserted 657 buffers (1,306), with
no overflow (M7 usage 17.9%).

Station medians after the tree, in um from the die's west edge (``u_weight_unit`` launch registers,
``u_bcast_station``, ``u_reduction/pair_sum``, ``u_reduction/sum``):

==========================  ========  ===============
Station                     Median x  Plan
==========================  ========  ===============
broadcast launch            281.4     over column 0
broadcast middle            289.0     291.2
pair sums (both pairs)      201.3     146.0 and 436.3
final adder                 155.5     291.2
==========================  ========  ===============

Held at the middle station alone, the placer drew the launch registers to it as well, and the
reduction toward the force port at the west end. The worst path after the tree,
``u_reduction/column_partial[764]`` to ``u_reduction/pair_sum[196]`` (-60.2 ps, placement
estimate), runs from column 3's station at x = 476.8 um to a pair-sum register at x = 230.9 um, and
its launch clock arrives 136 ps after its capture clock (652.9 against 516.7 ps at SS): the launch
register's leaf buffer hangs on a 100 um branch from a buffer at the core's north edge.

The wire-density check (``scripts/wire_density.py``) on ``3_place.odb``: peak 2.758 at (131.76,
239.76) um, 99th percentile 0.943 (limits 2.0 and 1.0).

Detailed routing was started and stopped once run T09 had met setup after the tree. The trial led
to holding every station that the bus plan places (run T09).
