==============================================================
T06 Top with reset hold, scan_out buffers and the routed ECO
==============================================================

The partition was rebuilt from an empty build folder (``make -C flow/bank_partition views``, 8
threads) and repeated run P04 exactly: setup at SS +7.8 ps, hold +13.5 ps at FF in the flow's own
report. Its whole ``signoff run signoff/bank_partition.toml`` (3 jobs) on this database ended::

    SIGNOFF PASS bank_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The partition's own checks on the same database: scan shift simulation PASS (4 chains), SLVT share
21.2% of logic cells, floorplan check PASS with utilization 55.2% after detailed placement
(``3_place``) and 56.3% routed (``6_final``).

Top flow changes
================

Run T05 left four real misses at the top. Three came from the flow and were fixed in it (commit
b6941bd) before the top was routed again (``make -C flow/keokuk_fg final``, 6 threads):

- Shift-mode hold on ``rst_n`` and ``ring_rst_n`` (-85.1 ps at SS): the flow read the functional
  constraints, which give the reset inputs no hold check. The flow SDC now times their hold from
  the mean clock arrival, as shift mode does.
- 39 ``scan_out`` ports driven straight from logic: ``buffer_ports`` leaves out outputs that the flow
  constraints hold constant. The scan stitch step now puts a buffer at each ``scan_out`` pin
  (log: ``FLW-0960 Scan: 39 scan_out ports buffered``).
- Slew and setup after routing: repair now aims 20% inside the slew limit and 15 ps inside setup.

Figures of the flow's own log (setup WNS at SS, hold WNS at FF):

=====================  ===============  ===============
Stage                  T05              T06
=====================  ===============  ===============
after the tree         +0.3 / +13.3     +14.6 / +14.2
global route           -9.3 / +15.0     -22.0 / +15.0
final report           -16.41           -22.92 (TNS -85.79)
=====================  ===============  ===============

At global route the slew repair inserted 1,306 buffers in 854 nets and moved setup from +14.6 to
-95.5 ps before timing repair brought it back to -12.3 ps (estimate), on the final sum of the
reduction (``u_reduction/pair_sum`` to ``u_reduction/sum``). That path also carries 64 ps of
clock skew against it (launch 589.7 ps, capture 525.3 ps at SS).

``signoff run signoff/keokuk_fg.toml --only slack,clocks,electrical`` on this routed top, before the
ECO:

- slack: 29 of 30 items pass; shift hold passes at every corner; setup at SS in func -22.9 ps
  (9 of 10,402 endpoints, ``u_reduction/pair_sum[168]`` to ``u_reduction/sum[95]``).
- electrical: the port buffer item passes; 159 pins over the 320 ps slew limit at SS (518 in T05),
  81 at TT, 57 at FF. The worst, ``u_part7/bcast_data[91]`` at 456 ps, is driven from the strip
  down a 127 um M3 wire in the column channel between columns 2 and 3 (6.7 kOhm extracted), not on
  M7 over the partition as the bus plan has it.
- clocks: 4 clock pins at 73.0 ps at TT (limit 60), on one leaf net in ``u_load_dist``.

DRC marker
==========

The M6.AUX.3 marker of T05 ("M6 may not bend", at (435.13, 125.64) um) is in this run's GDS too, at
the same place. It is not a signal wire: the grid builder adds a short M5 piece of VSS where the
row channel meets the column channel between columns 2 and 3 (x = 435.12 to 435.24 um, y = 123.10
to 125.83 um). The piece ends inside an M6 strap (y = 125.636 to 125.924 um), and the grid builder
centres its 3 x 2 via array on the overlap, below the strap's centre line. In the GDS the array's M6
cover spans y = 125.615 to 125.849 um and leaves the strap by 21 nm, which the deck reads as a
bend. A scan of all M6 shapes of the GDS (merged, any non-rectangular polygon) found this one and
no other. ``flow/keokuk_fg/grid_vias.tcl`` replaces such an array by one via of the kit's VIA56,
whose covers lie inside both shapes; it found and replaced exactly one.

ECO, first round
================

The ECO on the routed database (``flow/common/eco.tcl``, 6 threads, 47.5 min, of which most is
detailed routing) first ran with a hold margin of 20 ps. It put 1,170 endpoints under hold repair,
where hold at FF already stood at +7.5 ps, and was stopped; the margin is now 5 ps. With 5 ps it
split two clock leaf nets, inserted 87 buffers on 147 slew misses, resized 11 cells on setup,
added 89 cells in all and rerouted 216 nets to zero router violations. Its own figures: setup at
SS -22.9 ps before and -23.4 ps after (TNS -85.8 and -68.8 ps), hold at FF +7.5 and +2.1 ps. Its
repair had expected +10.4 ps: the nets that it changes carry no extracted wires in its timing
(EST-0027), so the routed result fell short of the estimate. The grid via repair then replaced the
one off-centre via, and a scan of the ECO's GDS found no non-rectangular M5 or M6 shape.

The whole ``signoff run signoff/keokuk_fg.toml -D variant=eco`` (8 jobs) on this first round gave:

- slack: setup at SS in func -23.4 ps (the final sum of the reduction); every hold item passes.
- clocks: the leaf split took the four clock pins from 73.0 to 63.0 ps at TT (limit 60 ps) and,
  by its extra buffer, made two port registers of ``u_load_dist`` 57.3 ps late against the mean at
  SS (limit 47.2 ps).
- electrical: 53 pins over the slew limit at SS (159 before the ECO), 35 at TT, 27 at FF. The worst
  two, ``u_part7/bcast_data[91]`` (460 ps) and ``u_part7/load_addr[10]`` (408 ps), run down a
  column channel on M3; the ECO cannot place a repeater between the strip and the row channel, where
  no rows lie.
- structure, equiv, rtl: 39 combinational loops and 39 nets with two drivers, all on ``scan_out``.
  The scan stitch of commit b6941bd moved each ``scan_out`` port to a new net behind its buffer and
  left the port's name on the net ahead of it; the netlist written from the database reads that net
  as the port. The stitch now keeps the port on its own net, and ``flow/keokuk_fg/port_nets.tcl``
  renames the nets of this database (names only).
- lvs, routing, ir, power, grid, macros, crossings, gatesim, bench, coverage and mutants pass.

ECO, second round
=================

Two changes to ``flow/keokuk_fg/eco_setup.tcl`` (commit b1ef1c0) answered the first round:

- Useful skew: a register that misses setup at SS, whose outputs keep the needed delay plus 50 ps
  and at which no port path starts or ends, gets one BUFx2 ahead of its clock pin for each 15 ps
  that it needs with 10 ps of margin. On the base route it delayed nine registers of the reduction
  (``sum[93]`` to ``sum[96]``, ``sum[28]``, ``pair_sum[91]``, ``[94]``, ``[97]``, ``[194]``) and
  left two port registers of ``u_load_dist`` (-1.2 and -0.6 ps) to timing repair.
- Clock leaf split: the far sinks move to a second BUFx12 driven from the leaf buffer's own input
  net, so they keep their level of the tree. The moved clock pins read 11.8 ps of slew at SS, and
  ``u_load_dist/pin_data[4]`` arrives at 556.5 ps, 27 ps after the mean.

The round (44.7 min, 108 cells added, 10 resized, 231 nets rerouted, zero router violations) ended
at setup +10.1 ps at SS and hold -2.0 ps at FF on the ECO's own extraction. The two hold misses
were scan links into delayed registers, each a QN wired straight to the next SI
(``sum[29]`` to ``sum[28]``, ``sum[31]`` to ``sum[94]``). ``flow/keokuk_fg/vt_hold.tcl`` swapped
the launching register of each link, and ``u_bcast_station/bcast_data[146]`` (+1.2 ps at
``u_part0``), to its RVT twin, which has the same outline and pins and needs no new routing. A fresh
timing session on the written database then read setup +7.3 ps at SS and hold +4.5 ps at FF; in
the session that swapped, the timer read -1,630 ps, a figure that the fresh session did not repeat.

Sign-off of the result
======================

The whole ``signoff run signoff/keokuk_fg.toml --record`` (8 jobs, 33 min) on the ECO variant ended::

    SIGNOFF FAIL keokuk_fg (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==================================================
Figure                         Value
=============================  ==================================================
setup slack, SS                +7.3 ps (every slack item passes, both modes)
hold slack                     +4.5 ps
power, workload                297.4 mW
IR drop                        1.77% (limit 2.3%)
router violations              0
DRC beyond stock rules         0 on 343 of 1,711 windows (190,605 stock markers)
LVS                            pass (metal and vias traced to the cells' pins)
die, cell area                 167,770 um2, 5,509 um2 of top cells
wire length                    871,660 um
=============================  ==================================================

The two misses:

- clocks: 4 clock pins at 64.3 ps at TT (limit 60), on ``clock_split_1_net``. The ECO's second leaf
  buffer stands at the centre of four far sinks that lie in two clusters 180 um apart
  (``u_load_dist/pin_data[4]`` and ``[15]`` at x = 255 um, ``u_reduction/column_partial[493]``
  and ``[786]`` at x = 435 um), so each half gets a long wire. The test session before the round
  read 11.8 ps because the new net had no wire yet. Each cluster needs a buffer of its own.
  The pending row for this item was written after this run had read the pending list, so the item
  shows as failed rather than open.
- electrical: 53 pins over 320 ps at SS, 35 at TT, 27 at FF, the long M3 wires of T06 above; run
  T07 trials the fix.

The project's own checks on the same result (``make top_signoff`` steps, run one by one):

- scan shift simulation of the routed top with the partitions' netlists: PASS, 39 chains, 15,938
  flops, 600 shifts, 0 errors.
- SLVT share: 20.7% of the top's logic cells (limit 25%), PASS.
- floorplan check on ``6_final``: PASS (channels 8.64 and 8.10 um, scan flops 3,482 of 3,482 with
  SI).
- flat timing (``make flat``): FAIL. Functional mode at SS: broadcast setup -49.2 ps at
  ``u_part7/bcast_data[91]``; broadcast and grid-load ports up to 137.0 and 138.4 ps past their
  629 ps budget, ``rst_n`` 57.0 ps past it. At FF: hold +4.5 ps, but the broadcast and grid-load
  inputs of ``u_part0`` and ``u_part2`` arrive 20.2 and 19.9 ps inside their 20 ps hold budget.
  Shift mode meets setup at both corners. 1,223 drivers carry no parasitics in the flat session,
  the clock tree's load cells (``clkload*``) and an unread input among them.
- routed-bus check (``scripts/bus_plan.py``): FAIL, 3,053 breaches; the broadcast middle station
  stands at median x 88.7 um against the planned 291.2 um, and 680 broadcast wires leave their
  corridor on M3 and M5 in the column channels.

The figures were written to ``runs/signoff.csv``. The routed top is ``runs/pictures/keokuk_fg_routed.png``
and the final report's lines are in ``runs/excerpts/t06_keokuk_fg_finish.txt``.
