=============================
Keokuk-FG Integration Notes
=============================

1 Design
========

Keokuk-FG is the force-gather subsystem of a molecular dynamics accelerator, built in ASAP7 for a
core clock of 1.06 GHz and placed once in each of the 16 nodes of the die. It is a hard block of
582.336 x 288.09 um, long side east-west, with its signal pins on the west and north edges and its
supply pins on M9. A strip of top logic 50.22 um high runs along the north edge, and below it stand
eight copies of one hardened partition, ``bank_partition`` (136.512 x 112.32 um), in four columns
and two rows.

2 Hand-off views
================

Both levels are handed over. The chip places ``keokuk_fg`` as one block, and the partition's views
serve flat timing across both levels and the top's own sign-off. ``make views`` builds every view
from a clean checkout, the partition first (``make -C flow/bank_partition views``) and then the top
(``make -C flow/keokuk_fg views``). ``make signoff`` runs the same two targets before its checks.
The views are build results, and none of them is committed.

The views of each level are listed below with their folder, the target that writes them and the run
that last wrote them.

====================  =====================================  ===================================
View                  ``bank_partition``                     ``keokuk_fg``
====================  =====================================  ===================================
folder                ``build/bank_partition/views/``        ``build/keokuk_fg/final/``
make target           ``make views``, which runs             ``make views``, which runs
                      ``make -C flow/bank_partition views``  ``make -C flow/keokuk_fg views``
last written by       run R13, from RTL, the same database   run R14, from its last ECO stage
                      as run R11's                           (``eco_flavour``)
GDS                   ``bank_partition.gds``                 ``keokuk_fg.gds``
LEF abstract          ``bank_partition.lef``                 ``keokuk_fg.lef``
Liberty, SS           ``bank_partition_slow.lib``            ``keokuk_fg_slow.lib``
Liberty, TT           ``bank_partition_typical.lib``         ``keokuk_fg_typical.lib``
Liberty, FF           ``bank_partition_fast.lib``            ``keokuk_fg_fast.lib``
Verilog netlist       ``bank_partition.v``                   ``keokuk_fg.v``
SPEF, one per corner  ``bank_partition_SS.spef``,            ``keokuk_fg_SS.spef``,
                      ``_TT.spef`` and ``_FF.spef``          ``_TT.spef`` and ``_FF.spef``
SDC, ``func``         ``bank_partition_func.sdc``            ``keokuk_fg_func.sdc``
SDC, ``shift``        ``bank_partition_shift.sdc``           ``keokuk_fg_shift.sdc``
scan chains           ``bank_partition_scan_chains.txt``     ``keokuk_fg_scan_chains.txt``
clock arrival table   ``bank_partition_slow_clock.txt``,     ``keokuk_fg_slow_clock.txt``,
                      ``_typical_clock.txt`` and             ``_typical_clock.txt`` and
                      ``_fast_clock.txt``                    ``_fast_clock.txt``
====================  =====================================  ===================================

The partition has one abstract, and it serves all eight positions. Every copy stands in R0 with its
pins at the same place, and no bus needs a feedthrough. The top's views are written from the
database of its last ECO stage, the flavour stage (variant ``eco_flavour``), with the partition's
view of the same corner loaded.

Each Liberty view is written in a session with one corner loaded, so that the fast view carries fast
clock-to-output figures. It is written from the flow's constraints without their
``set_driving_cell``, which the top would otherwise count twice, and with ``scan_en`` left free so
that the view keeps the shift arcs.

The Liberty view gives ``clk`` one ``min_clock_tree_path`` and one ``max_clock_tree_path`` figure,
and each output one arc from ``clk``, which ``write_timing_model`` takes from the late path. Two
further figures are handed over for that reason:

- The clock arrival table beside each view gives the mean clock arrival at the level's registers,
  midway between early and late as sign-off counts it, for slews of 0 to 80 ps at ``clk``. The top
  balances its partition clock pins on it at each pin's slew. In run R3, balanced on the mean of the
  ``max_clock_tree_path`` rise and fall (177.4 ps at SS), the partitions' registers came out 13.6
  to 16.7 ps earlier in flat timing of the routed top than that balance assumed, and the table
  (163.6 to 165.4 ps at the slews there) accounts for all but about 3 ps of it.
- The early path to an output is shorter than the arc: in the partition alone, with 40 ps of slew
  at ``clk``, the earliest arrival at ``psum_data[50]`` is 0.849 of the latest at SS and 0.869 at
  FF (views of run R3). The top's constraints therefore derate the partition's view by 0.85 for
  early delays, and hold through the view needs the same derate wherever it is timed.

ASAP7 has one set of extraction rules, so the three SPEF files
of a level hold the same parasitics. The SDC of each mode is read from ``constraints/`` on the final
database with typical parasitics and written out as plain SDC, with every port delay resolved, so
that it can be read without the project's own Tcl procedures. Run T11 is the first recorded run to
write the top's two mode SDC files. The partition's two mode SDC files have not yet been written by
a recorded run.

The SRAM (``fakeram_256x64``) has a typical view only, which timing uses at every corner with a
derate of 10%. Every SRAM timing and power figure in these views is therefore an estimate. The top's
Liberty view, and every top figure below that times the partitions through their Liberty view, is an
estimate at the partition boundary. The bus plan is given in the Keokuk-FG Specification, section 7,
and the ring register map in the Keokuk-FG Interface, section 7.3.

3 Clocks and resets
===================

3.1 Clocks
----------

The block has two clocks, listed below with their pins and periods.

==============  ====================================  ==========  ==========
Clock           Pin                                   ``func``    ``shift``
==============  ====================================  ==========  ==========
``clk``         north edge, x = 291.18 um, M5         943 ps      5.0 ns
``ring_clk``    west edge, y = 286.10 um, M6          5.0 ns      5.0 ns
==============  ====================================  ==========  ==========

``ring_clk`` is asynchronous to ``clk``, with any phase relation between them. The block's timing
allows 30 ps of uncertainty for setup and 10 ps for hold, which must cover the jitter and skew of
the chip's clocks at these pins. On-chip variation is 5% on cells and nets.

The Liberty insertion delays below are those of run R3, a clean rebuild whose top views come from its
second ECO pass; the rows from flat timing are those of run R8. Liberty figures are those of the rising edge, on which every register is clocked. The
partition rows give the delay from the partition's ``clk`` pin to its own registers; the clock
arrival table rows come from run R4's partition views, written from the same partition database.

==========================================  ===============  =======  ===============  ===========================
Figure (ps)                                 SS               TT       FF               Source
==========================================  ===============  =======  ===============  ===========================
``clk``, ``max_clock_tree_path``            599.4            462.8    382.1            top Liberty, run R3,
                                                                                       estimate
``clk``, ``min_clock_tree_path``            356.5            276.9    230.5            top Liberty, run R3,
                                                                                       estimate
``ring_clk``, ``max_clock_tree_path``       58.6             44.1     35.8             top Liberty, run R3
``ring_clk``, ``min_clock_tree_path``       53.2             40.0     32.4             top Liberty, run R3
``clk``, mean at the top's registers        609.7            not run  364.3            flat timing, run R8
``clk``, mean at partition registers        593.2 to 609.2   not run  360.1 to 391.2   flat timing, run R8
``clk``, mean at the top's port registers   598.2 to 611.5   not run  not run          flat timing, run R8
partition, ``max_clock_tree_path``          168.9            129.0    106.5            partition Liberty, run R3
partition, ``min_clock_tree_path``          131.9            96.1     75.8             partition Liberty, run R3
partition, registers' mean, 0 ps at clk     156.2            118.7    97.3             clock arrival table, R4
partition, registers' mean, 40 ps at clk    167.7            127.9    104.5            clock arrival table, R4
==========================================  ===============  =======  ===============  ===========================

The top's tree is rooted in the middle of the strip and balances the eight partition clock pins
against the partition's insertion delay. The trunk to the partitions is repeated, and the ECO
balances the partition clock pins again on the extracted wires. In run R3 that balance took the
partition's insertion as the mean of its ``max_clock_tree_path`` rise and fall (177.4 ps at SS),
about 12 ps more than its registers' mean at the slew that the tree gives: in flat timing the
partitions' mean arrivals lie within 19.0 ps of each other at SS, from ``u_part4`` (earliest) to
``u_part3`` (latest), and within 21.2 ps at FF, and at SS they stand 18.1 to 37.1 ps before the
top's registers. The late port budget misses of section 8 follow from that offset. From commit
c6e4020 the balance reads the clock arrival table at each pin's slew; in run R4's first ECO pass
the routed branch came out up to 110 ps late, and the partitions ended 35.4 ps apart at SS (607.7
to 643.1 ps, top 646.2 ps). In run R6 the routed branch came out 20.4 to 90.2 ps after the top's
registers at SS by the ECO's estimate; the balance, judged on the larger of the SS and FF offsets
(commit a238e0c), left them at -21.7 to -1.7 ps at SS and +1.5 to +26.0 ps at FF. Flat timing of
R6 puts the partitions' mean arrivals within 22.9 ps of each other at SS (581.1 to 604.0 ps, 6.0 to
28.9 ps before the top's 610.0 ps) and within 25.5 ps at FF (361.5 to 387.0 ps, top 364.5 ps);
with the top's port registers of each bus (598.5 to 611.8 ps) the window at SS was 30.6 ps. The
south row's branch down over the north row is mostly wire, which keeps its delay at FF while
buffers halve theirs, so no choice of whole buffers holds both corners within 20 ps. From commit
7676526 a last ECO pass, the corridor stage, trims the partitions at SS alone into the window that
the port registers leave, by flavour swaps on the buffers of each column's branch, and repairs
the port budgets again. In run R8 it made 12 swaps, and flat timing puts the partitions within
16.0 ps of each other at SS (593.2 to 609.2 ps) and the window with the port registers (broadcast
598.2, partial force 611.5, grid load 603.7 ps) at 18.3 ps, against 20 ps. At FF the partitions
spread over 31.1 ps (360.1 to 391.2 ps, top 364.3 ps), and every early budget holds (section 8).

3.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low and independent, one for each clock
domain. Each is synchronized in its own domain on assertion and on release, so no sequencing between
them and no relation to a clock edge is needed. A reset must be held low for at least two periods of
its domain's clock, and that clock must run while it is low, because every register takes a
synchronous reset. In ``scan_mode`` both synchronizers are bypassed and each reset input acts on its
registers directly.

What a reset of one domain alone does is specified in the Keokuk-FG Interface, section 6, and is
summarized below. Edge 1 is the first edge of the domain's clock that samples the new level, and N
is the number of ``clk`` edges that sample ``rst_n`` low.

==============  ================================================  ================================================
Reset alone     In its own domain                                 In the other domain
==============  ================================================  ================================================
``rst_n``       From edge 3 after the fall, no transfer           The ring goes on forwarding bytes and executing
                completes and ``force_valid`` is low. Atoms in    requests. ``STATUS``, ``ERR_COUNT`` and
                flight are dropped, and rows in flight may be     ``ERR_TAG`` read their last values from before
                lost, each one whole. SRAM contents are kept.     the reset until the ``clk`` side serves requests
                The phase returns to GATHER, and ``ERR_COUNT``,   again, at edge max(N, 4) + 37 after the fall.
                ``ERR_TAG`` and ``STATUS[1]`` are cleared. The
                first transfer is possible at edge
                max(6, 10 - N) after the rise.

``ring_rst_n``  Bytes sampled on ``ring_in`` are dropped from     The ``clk`` domain is not affected. Gather, load
                edge 1 after the fall through edge 2 after the    and error counting go on.
                rise. ``ring_out_data`` and ``ring_out_frame``
                are 0 from edge 2 after the fall to edge 4 after
                the rise. A frame passing through the node is
                cut, and its cut bytes arrive downstream as
                0x00. ``STATUS``, ``ERR_COUNT`` and ``ERR_TAG``
                read 0 until the first refresh after release.
==============  ================================================  ================================================

4 Stencil convention
====================

The particle dispatcher, this block and the k-space unit must share one stencil convention. The
dispatcher sends coordinates in units of the node's grid spacing, unsigned with 5 integer and 11
fraction bits, with 0 <= x, y < 32 and z taken modulo 16. For each coordinate the stencil's base
point is floor(c) - 3, taken modulo the grid's size in that dimension, and weight w_i of the order-4
B-spline belongs to point base + i. The node's grid of 32 x 32 x 16 points is periodic in all three
dimensions, and a stencil that crosses an edge wraps to the opposite edge. The k-space unit must
index its field points (X, Y, Z) on the same grid, with the same origin.

The block computes each force component as the charge times the interpolated field component and
applies no sign of its own. The k-space unit must therefore deliver the field components with the
sign and scale that give the force. The formats are given in the Keokuk-FG Specification, section 4.

5 Grid parity and loading
=========================

Each 64-bit grid word carries even parity over the whole word, and the k-space unit sets bit 63 so
that the XOR of all 64 bits is 0. The block stores each word as given and checks parity on each
read. A word with bad parity still contributes its value as read. The atom that read it is counted
in ``ERR_COUNT`` and, if it is the first since the last clear, reported in ``ERR_TAG``.

A full grid is 4,096 rows, which can be sent in any order at one row per cycle. Rows to the same
address are written in arrival order. Atoms are not accepted while rows are being loaded, and rows
are not accepted while atoms are in flight (Keokuk-FG Interface, section 5). An edge with
``grid_valid`` low and ``atom_valid`` high ends the load, so the dispatcher holds ``atom_valid`` low
until the last row of a grid has been accepted.

6 Scan
======

In ``func``, ``scan_en`` and ``scan_mode`` are held at 0. In ``shift`` both are 1, both clocks run
at 5.0 ns, and each top port has 2.0 ns each way. Every register is on a chain except the reset
synchronizers and the stages of the two-flop synchronizers. ASAP7's scan flops have an inverted
output only. Each chain therefore links QN to SI, and a chain of n flops inverts the shifted data n
times. Each ``scan_out`` bit of the top is ANDed with ``scan_mode`` and is 0 in ``func``.

The chains are listed below from the scan chain files of the views, those of run T06 for the
partition and of run R14 for the top.

==================  ======  =========================  ============  ==================================
Level               Chains  ``scan_in``, ``scan_out``  Clock         Flops in each chain
==================  ======  =========================  ============  ==================================
``bank_partition``  4       [0] to [3]                 ``clk``       389 ([0] to [2]) and 390 ([3])
``keokuk_fg``       32      [4p + c], p = 0 to 7,      ``clk``       chain c of ``u_part{p}``, 389
                            c = 0 to 3                               (c = 0 to 2) or 390 (c = 3), with
                                                                     no flop of the top
``keokuk_fg``       6       [37:32]                    ``clk``       606 ([32] to [36]) and 607 ([37])
``keokuk_fg``       1       [38]                       ``ring_clk``  78
==================  ======  =========================  ============  ==================================

A partition holds 1,557 scan flops, and the top's 39 chains hold 16,171. The stages of every
instance of the synchronizer wrappers ``fg_bit_sync`` and ``fg_reset_sync`` are plain flops on no
chain, ten flops at the top. The shift simulation (``scripts/scan_shift_sim.py``) passed through
the 4 chains of the partition in run T06 and through all 39 chains of the top in run R14, with the
partitions' 32 chains run through the partition's netlist view, after checking that rule on the
top's final netlist.

7 Register ring
===============

The register ring runs through the 16 nodes in the order that the die wires them. A frame sent by
the ring master with hop h in its header is executed by the node h + 1 places downstream, so the
first node after the master has hop 0. Each node delays a byte by two ``ring_clk`` cycles, and a
frame returns to the master 32 ``ring_clk`` cycles after it left, plus the master's own delay. A
returned frame marked done was executed, unless a ring reset cut it. A request that returns still
marked as a request, with its hop reduced by 16, had a hop of 16 or more and was executed by no
node. The frame format and the registers are given in the Keokuk-FG Interface, section 7.

A ring reset of one node cuts any frame that is passing through it. The bytes already forwarded go
on, and the rest arrive downstream as 0x00 in a well-formed frame. A cut read can therefore return
0x0000, and a cut write request can execute at its target as a write of 0x0000. The ring master must
keep the ring idle through the ring reset of any node, or discard every frame in flight when it
resets a node and send each one again. The exact edges are given in the Keokuk-FG Interface,
section 6.2.

8 Port budgets
==============

The top's port budgets are given with its ports in the Keokuk-FG Interface, section 2.1. The
partition's budgets follow from the Keokuk-FG Specification, section 6.4. The top carries the long
wire of each bus and gets about two thirds of the 943 ps period at the partition ports, which is
629 ps. The partition keeps 943 - 629 - 30 = 284 ps, less setup or clock-to-output, which holds a
register next to the pin and a short wire. The hold budgets are a minimum input delay of 20 ps and a
minimum output delay of 0. In ``shift`` each port has half the 5.0 ns period, 2.5 ns each way, and
the inputs keep the hold budget of 20 ps because the same top stations drive them. ``rst_n`` and
``part_id`` are timed like the other inputs.

Every delay counts from the mean clock arrival at the partition's registers (SRAMs left out), as the
constraints take it (``at_mean_arrival``) and as flat timing computes it for each copy. The
partition's own sign-off measured a port skew of 8.5 ps at its port registers (run P04). The budgets
are listed below for each port group and mode. The delay is the input delay of an input and the
output delay of an output. Drivers and loads are those of ``set_driving_cell`` and ``set_load`` in
the partition's constraints. Pin positions are those of the partition's abstract (run T06), measured
from its west edge. Every signal pin is 0.024 x 0.192 um on M5 at the north edge, and ``clk`` is at
x = 68.27 um.

+------------------+-------------------+-----------------+-----------+-------+------+-----------------------+
| Ports            | Driver or load    | Pins (north     | Mode      | Delay | Hold | Met in flat timing,   |
|                  |                   | edge, M5, x     |           | (ps)  | (ps) | run R14 (margin,      |
|                  |                   | in um)          |           |       |      | late / early, ps)     |
+==================+===================+=================+===========+=======+======+=======================+
| Broadcast        | BUFx4_ASAP7_75t_R | 19.93 to 44.70  | ``func``  | 629   | 20   | yes, +42.6 / +24.0    |
| ``bcast_valid``, |                   |                 +-----------+-------+------+-----------------------+
| ``bcast_data``   |                   |                 | ``shift`` | 2,500 | 20   | yes, +1,913.6 / +24.0 |
+------------------+-------------------+-----------------+-----------+-------+------+-----------------------+
| Grid load        | BUFx4_ASAP7_75t_R | 45.23 to 67.88  | ``func``  | 629   | 20   | yes, +17.5 / +23.1    |
| ``load_valid``,  |                   | and 68.65 to    +-----------+-------+------+-----------------------+
| ``load_addr``,   |                   | 88.48           | ``shift`` | 2,500 | 20   | yes, +1,888.5 / +23.1 |
| ``load_data``    |                   |                 |           |       |      |                       |
+------------------+-------------------+-----------------+-----------+-------+------+-----------------------+
| ``rst_n``        | BUFx4_ASAP7_75t_R | 18.44           | ``func``  | 629   | 20   | yes, +106.8 / +72.1   |
|                  |                   |                 +-----------+-------+------+-----------------------+
|                  |                   |                 | ``shift`` | 2,500 | 20   | yes, +1,977.8 / +72.1 |
+------------------+-------------------+-----------------+-----------+-------+------+-----------------------+
| ``part_id``      | BUFx4_ASAP7_75t_R | 18.59 to 19.40  | ``func``  | 629   | 20   | constant, tied at     |
|                  |                   |                 |           |       |      | the top               |
|                  |                   |                 +-----------+-------+------+-----------------------+
|                  |                   |                 | ``shift`` | 2,500 | 20   | constant, tied at     |
|                  |                   |                 |           |       |      | the top               |
+------------------+-------------------+-----------------+-----------+-------+------+-----------------------+
| ``scan_en``      | BUFx4_ASAP7_75t_R | 16.76           | ``func``  | 629   | 20   | not judged, held at 0 |
|                  |                   |                 +-----------+-------+------+-----------------------+
|                  |                   |                 | ``shift`` | 2,500 | 20   | constant, held at 1   |
+------------------+-------------------+-----------------+-----------+-------+------+-----------------------+
| ``scan_in``      | BUFx4_ASAP7_75t_R | 16.91 to 17.34  | ``func``  | 629   | 20   | not judged in         |
|                  |                   |                 |           |       |      | ``func``              |
|                  |                   |                 +-----------+-------+------+-----------------------+
|                  |                   |                 | ``shift`` | 2,500 | 20   | yes, +34.6 / +17.3    |
+------------------+-------------------+-----------------+-----------+-------+------+-----------------------+
| Partial force    | 10 fF             | 89.48 to 104.89 | ``func``  | 629   | 0    | yes, +100.0 / +9.3    |
| ``psum_valid``,  |                   |                 +-----------+-------+------+-----------------------+
| ``psum_data``    |                   |                 | ``shift`` | 2,500 | 0    | yes, +2,286.0 / +9.3  |
+------------------+-------------------+-----------------+-----------+-------+------+-----------------------+
| ``scan_out``     | 10 fF             | 17.48 to 17.92  | ``func``  | 629   | 0    | not judged in         |
|                  |                   |                 |           |       |      | ``func``              |
|                  |                   |                 +-----------+-------+------+-----------------------+
|                  |                   |                 | ``shift`` | 2,500 | 0    | yes, +2,247.6 / +19.9 |
+------------------+-------------------+-----------------+-----------+-------+------+-----------------------+

The last column gives flat timing (``scripts/flat_timing.sh``) on the routed top of run R14 after
its last ECO stage, at SS and FF in both modes. Each partition copy carries
the partition's extracted parasitics. In every row the worst late margin lies at SS and the worst
early margin at FF, and those are the figures given. The column is replaced with the figures of each
later top run.

Flat timing judges a budget at the partition's cells on each port net. An input meets it when its
latest arrival, counted from that copy's mean clock arrival, is no later than the input delay, and
its earliest arrival no earlier than the hold budget. An output must change no later than the period
less the output delay and the 30 ps setup uncertainty (284 ps in ``func``, 2,470 ps in ``shift``),
and no earlier than its hold budget plus the 10 ps hold uncertainty. In ``shift`` the script holds
inputs to the earliest arrival of 20 ps that the partition's constraints give. The specification
gives the scan ports no budget in ``func``, and flat timing does not judge them there. The
partition's constraints still hold them to the functional budget. The row bits ``load_addr[4]``,
``[8]`` and ``[9]`` are read by no cell of the partition, because the top decodes them.

In run R8 every budget is met. The tightest are the grid-load late budget, 13.6 ps at
``u_part4/load_data[236]`` (R6: 3.4 ps), and the partial-force early budget, 10.0 ps at FF at
``u_part5/psum_data[92]``; the partitions' registers are clocked 0.5 to 16.5 ps before the top's
at SS (section 3.1). The worst setup of the whole flat design is +7.8 ps at SS in ``func``, and the
worst hold +28.1 ps at SS and +12.8 ps at FF. The worst slack of each bus through the
partition ports is given in the Keokuk-FG Specification, section 7. Up to run R5 the top timed a
partition input only against the partition's Liberty view, whose setup check holds the partition's
short path from pin to register, and flat timing of R5 found ``u_part4/load_valid`` 67.2 ps past
its late budget while that check kept 79.7 ps. From commit edc3fcf the top's ECO repairs against
these budgets as well (``flow/keokuk_fg/port_budgets.tcl``): each partition input gets a max delay
at its late budget at SS and a min delay at its early budget at FF, less 5 ps, for that repair
alone. In R6 the repair found 7 inputs under that margin (worst ``u_part4/load_valid``, 57.4 ps
past its budget), resized 61 cells, and left every input at least 15.6 ps inside it by its own
estimate. The corridor stage (commit 7676526) sets the same delays again after its clock trim:
in R8 no input was under the margin (worst late +16.4 ps, worst early +22.5 ps by its estimate).

In run R14 every budget is met. The tightest are the partial-force early budget, 9.3 ps at FF at
``u_part5/psum_data[94]``, and the grid-load late budget, 17.5 ps at ``u_part4/load_data[251]``.
Against R8 five margins of the table are smaller, each still met: grid load early (+23.1 against
+24.8 ps), ``rst_n`` late (+106.8 against +110.9 ps), ``scan_in`` early in ``shift`` (+17.3
against +23.9 ps), partial force early (+9.3 against +10.0 ps) and ``scan_out`` early in
``shift`` (+19.9 against +20.6 ps). The top was built again from synthesis after the W1 change;
run R11, that top before its last ECO stage, gave the same figures within 0.5 ps except ``rst_n``
late (+99.7 ps). The top's ECO stages hold the budgets with a margin of 5 ps, not at R8's figures.
The partial-force early margin is counted on the clock path derated early (0.95) from the
partition's mean arrival, so it falls by about 5% of a partition's extra clock latency; ``u_part5``
is the partition clocked latest at FF (``runs/r13_margin_flavour.rst``).

The partition's constraints, ``constraints/bank_partition.func.sdc`` and
``constraints/bank_partition.shift.sdc``, are the machine-readable form of these budgets. They are
handed over as ``bank_partition_func.sdc`` and ``bank_partition_shift.sdc`` with every figure
resolved. The partition is closed against them, and the top is timed with the partition's Liberty
view. Flat timing across both levels with extracted parasitics must then meet them on every bus.

9 Power
=======

The block is fed from a bump array on its M9 straps. The bumps of each rail must be at a pitch of
40 um or less (Keokuk-FG Specification, section 8), and the top's sign-off takes its sources at bump
sites 40 um apart on each rail, in a checkerboard, with pads of 16 um. The power grid of each level
is listed below. Pitches are those of one VDD and VSS pair.

==================  ==========  ==========  ==========  ==================================================
Level               Layer       Width (um)  Pitch (um)  Use
==================  ==========  ==========  ==========  ==================================================
``bank_partition``  M1, M2      0.018       0.54        cell rails, doubled on M2
``bank_partition``  M5          0.120       5.4         straps between the rails and M6
``bank_partition``  M5          0.120       2.7         straps over each SRAM, to its M4 supply pins
``bank_partition``  M6          0.288       5.4         straps and the supply pins, 21 for each net
``keokuk_fg``       M1, M2      0.018       0.54        cell rails
``keokuk_fg``       M5, M6      0.120,      5.4         straps in the strip and the row channel
                                0.288
``keokuk_fg``       M7          0.288       5.4         straps over the whole die, joining each
                                                        partition's M6 pins
``keokuk_fg``       M8, M9      1.6         10.8        mesh over the whole die, M9 being the supply pins
==================  ==========  ==========  ==========  ==================================================

Static IR drop is limited to 3% per rail. The drops of the two levels add, and the limit is shared
as 0.7% within a partition and 2.3% in the top. In sign-off each SRAM counts at 2.5 mW on top of
what its Liberty gives. Any drop outside the block comes on top of the 3%.

The latest figures are listed below with the run that produced them. Power is that of
``runs/signoff.csv``, and IR drop that of the run records. Both rest on the SRAM's typical-only
model and are estimates.

==============================  ==============  ==============================  ============
Figure                          Limit           Result                          Run
==============================  ==============  ==============================  ============
partition power                                 33.8 mW, of which the SRAMs     P04
                                                24.6 mW
top power, partitions included                  299.9 mW                        T11
partition static IR drop        0.7%            0.33% (2.3 mV) on VDD           P04
top static IR drop              2.3%            1.78% (12.4 mV) on VDD,         T11
                                                1.46% on VSS
both levels, VDD                3%              2.11% at most                   P04 and T11
==============================  ==============  ==============================  ============

Power is taken at TT on the testbench's workload at 943 ps, with activity from a run without cell
delays, so glitch power is left out. The top's figure counts each partition at the 33.8 mW of its
own run, which leaves about 30 mW for the top's own logic. The sum on VDD adds the worst drop of
each level, although the two lie at different places.

10 Top pins
===========

The pins of ``keokuk_fg`` are placed by ``flow/keokuk_fg/pin_place.tcl``. On the west edge they lie
within the strip, spread evenly from 2 um above its south edge to 2 um below the die's north edge,
on M4 and M6 in turn and 0.240 um deep. On the north edge they lie on M5 and M7 in turn. The clock
enters at the middle, and the grid data lies on both sides of it, so that the grid pin register
spans the middle of the strip. ``grid_valid`` and ``grid_ready`` stand near the west end, because
the phase register that answers them lies there. The positions below are those of the top's abstract
of run T11, with x measured from the die's west edge and y from its south edge.

==================================================================  =====  ======  ====================
Ports                                                               Edge   Layers  Span (um)
==================================================================  =====  ======  ====================
``ring_clk``, ``ring_rst_n``, ``ring_in_frame``, ``ring_in_data``   west   M4, M6  y = 284.56 to 286.10
``ring_out_frame``, ``ring_out_data``                               west   M4, M6  y = 283.12 to 284.36
``rst_n``                                                           west   M6      y = 282.96
``atom_valid``, ``atom_ready``, ``atom_data``                       west   M4, M6  y = 270.16 to 282.83
``force_valid``, ``force_data``                                     west   M4, M6  y = 252.59 to 270.01
``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``               west   M4, M6  y = 240.11 to 252.43
``clk``                                                             north  M5      x = 291.18
``grid_data[127:0]``, ``grid_row``                                  north  M5, M7  x = 251.15 to 290.19
``grid_data[255:128]``                                              north  M5, M7  x = 292.19 to 331.15
``grid_valid``, ``grid_ready``                                      north  M5, M7  x = 7.98 to 8.98
==================================================================  =====  ======  ====================

The supply pins are the M9 straps, 54 of each net, 1.6 um wide and 10.8 um apart, across the whole
die (section 9).

11 Open items
=============

The design is not signed off. In run R13, ``make signoff`` of commit c3882f9 from an empty build,
and in run R14, which ran the top's last ECO stage again at commit a6f43f5, both levels give
SIGNOFF PASS, the partition with 29 checks and the top with 30. Flat timing passes in both modes at
SS and FF with every port budget met and the clock window at SS within 20 ps (17.6 ps), and scan
shift, SLVT, floorplan and wire density pass. Each open item stands in ``signoff/pending`` and is
listed below with its latest figure (``runs/r14_port_window_fast.rst``).

=====================  ==========================================================  ======
Item                   Figure                                                      Run
=====================  ==========================================================  ======
bus plan               23 breaches of the routed-bus check with every station in   R14
                       its place (R10 29, R6 30, R5 541, R3 1,674), on south-row
                       hops that come down M7 over the column to the west of
                       their pin and cross a column channel in the row channel,
                       and on strip wires just below the strip's edge over a
                       column channel; three attempts to keep them in the
                       corridors failed
=====================  ==========================================================  ======

The partitions' mean clock arrivals spread over 32.3 ps at FF in run R14 (section 3.1); no target
limits that, and every early budget holds. The tightest is that of the partial-force outputs,
+9.3 ps at FF (``u_part5``, the partition clocked latest at FF).
