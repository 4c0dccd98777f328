=========================
Keokuk-FG Specification
=========================

1 Design
========

Keokuk-FG is the force-gather subsystem of a molecular dynamics accelerator. It interpolates a
node's reciprocal-space field onto the node's atoms with order-4 B-splines, in the smooth
particle-mesh Ewald form, and returns one force per atom. The accelerator die has 16 nodes, each
with one Keokuk-FG. The design is built in ASAP7 for a core clock of 1.06 GHz.

The k-space unit delivers three field-component grids, already differentiated, at 32 x 32 x 16
points per node. Each point is one 64-bit word holding three signed 21-bit components and a parity
bit. The 16,384 words are held in 64 single-port SRAMs (``fakeram_256x64``, 256 words of 64 bits,
16.72 x 42.0 um, signal pins on the west edge on M4). The banks are interleaved modulo 4 in each
dimension. Point (X, Y, Z) lies in bank (X mod 4, Y mod 4, Z mod 4), and the 4 x 4 x 4 stencil
of an atom reads each of the 64 banks once.

The grid is written in a load phase and read by atoms in a gather phase, and the two phases never
overlap. The ports, their handshakes and the register ring are specified in the Keokuk-FG
Interface.

1.1 Levels and units
--------------------

The design has two levels. The top, ``keokuk_fg``, contains eight instances (``u_part0`` to
``u_part7``) of one hardened partition, ``bank_partition``. Partition p holds the eight banks with
Z mod 4 = p[2:1] and Y[1] = p[0]. Its position reaches it on the strap input ``part_id[2:0]``,
tied at the top, and one abstract serves all eight places. The partition is instantiated with no
parameter override.

The units of each level are listed below.

=========  ========================  ============================================================
Level      Unit                      Function
=========  ========================  ============================================================
top        atom queue                atom input register, pacing, charge and tag of atoms in flight, phase register
top        weight unit               B-spline weights of the three fractions and the base index, three stages
top        broadcast                 launch register and station of the weight bus to the partitions
top        grid-load distribution    grid port register, partition decode, two stations of the load bus
top        reduction                 column stations, pair and final adders of the eight partial forces
top        charge scaling            force = charge x field, rounding and saturation, two stages
top        register ring             frame handling on ``ring_clk``, register file, crossings to ``clk``
top        reset tree                reset synchronizers, stretch, registered tree and port gate
partition  banks                     eight ``fg_sram`` wrappers, each SRAM clock gated by its enable
partition  write path                load port register, bank write enables, addresses and data
partition  crossbar                  per-bank address and weight selection from the base index
partition  lanes                     SRAM read per slot, weight product, three multiplies, parity, accumulation
partition  partial output            sum of the lanes into the ``psum`` port register
=========  ========================  ============================================================

1.2 Size parameter
------------------

The number of lanes in a partition, ``LANES`` (L), sets the throughput. A lane reads one bank per
cycle. An atom takes SLOTS = ceil(8 / L) cycles, and lane l reads banks l x SLOTS to
l x SLOTS + SLOTS - 1. At L = 3 the last lane has one empty slot (bank 8 does not exist). The
figures for each value are given in the following table. Latency and its reserve against the
28-cycle limit are derived in section 5.3, and the atoms in flight are ceil(latency / SLOTS).

=====  =========================  =================  ================  ===============
L      Cycles per atom (SLOTS)    Latency (cycles)   Reserve (cycles)  Atoms in flight
=====  =========================  =================  ================  ===============
1      8                          26                 2                 4
2      4                          22                 6                 6
3      3                          21                 7                 7
4      2                          20                 8                 10
=====  =========================  =================  ================  ===============

L = 1 misses the throughput target of four cycles per atom. L is therefore chosen from 2 to 4, once,
after the first synthesis, as the value whose partition cell count lies nearest 24,000. The plan
put a partition at about 24,000 cells and the top at 16,000, about 208,000 in all with 64 SRAMs.
The first synthesis of the partition (ORFS, SS corner, SRAMs included) gave the counts below.

=====  ================  ====================
L      Partition cells   Difference to 24,000
=====  ================  ====================
2      21,267            -2,733
3      31,362            +7,362
4      40,537            +16,537
=====  ================  ====================

L = 2 lies nearest 24,000 and keeps four cycles an atom, and it is the chosen value.

The top's first synthesis (commit fc8c7b5, the netlist of run T01) gave 30,267 cells against the
16,000 that the plan estimated, and 30,267 is the top's planned size from then on. The count of
each unit is given below. It comes from the same RTL synthesized with its hierarchy kept, which
gives the same total.

=================================  ======  ===========================================
Unit                               Cells   Content
=================================  ======  ===========================================
``u_weight_unit``, three axes      13,254  B-spline weights of x, y and z, launch
``u_charge_scale``                 8,404   product of sum and charge, rounding
``u_reduction``                    4,547   column, pair and final stations
``u_load_dist``                    1,663   grid pin register and two stations
``u_atom_queue``                   1,260   atom register, charges and tags in flight
``u_ring_node``                    392     ring frames and register reads
``u_status_regs``                  358     error count and tag, crossing to the ring
``u_bcast_station``                320     middle station of the broadcast
resets and glue                    69      synchronizers, reset tree, port gates
total                              30,267
=================================  ======  ===========================================

The estimate of 16,000 left out most of charge scaling and of the weight axes. Later RTL changes
move the count a little (the final station of section 5.1 adds 200 registers), and each run
record gives its own.

2 Floorplan
===========

2.1 Partition outline
---------------------

The partition is sized for a utilization of 56%, counted as standard cells, taps and macros over
the core area on the database after detailed placement. The area budget is given in the
following table.

================  ==========================================================  =============
Item              Basis                                                       Area (um2)
================  ==========================================================  =============
standard cells    24,000 cells at 0.12 um2, scan flops included               2,880
SRAMs             8 x 16.72 x 42.0 um                                         5,618
taps              0.108 x 0.27 um every 25 um in about 414 rows, end caps     about 100
placed total                                                                  about 8,600
core at 56%       placed total / 0.56                                         about 15,360
================  ==========================================================  =============

This gives an outline of about 136 x 113 um. Its aspect of about 1.2 lets two SRAMs stand stacked
at each side edge (84 um) and four along the south edge, with the port registers along the north
edge. The outline is set at 136.512 x 112.32 um, which is 79 steps of 1.728 um by 13 steps of
8.64 um. The width step is the least common multiple of the site width (0.054 um) and the pitches
of the vertical layers (36, 48 and 64 nm), and the height step that of the row (0.27 um) and the
pitches of the horizontal layers. The tracks therefore repeat at the partition's edges. The core
stops one row short of the south and north edges (y = 0.27 to 112.05 um), and the SRAMs stand flush
with the edges. The outlines of both levels are fixed at RTL freeze, when the partition's
utilization, as sign-off measures it on the routed partition, must be 56%.

The figures of the first placement are listed in section 9.

Hold buffers at the SRAM inputs come after the clock tree. They count in the routed figure and not
in the placed one. Each macro input needs 50 ps of hold, or about five buffers. For the 74 inputs of
eight macros that is about 3,000 buffers, which must fit in the pin channels.

The outline is checked against the partition at RTL freeze (commit d102aac) in the table below.
The figures are from run T05, which repeated run P04 exactly: the floorplan check
(``scripts/check_floorplan.py``) on the placed and the routed database, and the flow's final area
report.

=======================================  ===========================================  ============
Item                                     Basis                                        Figure
=======================================  ===========================================  ============
core area                                136.512 x 111.78 um                          15,259 um2
utilization after detailed placement     cells, taps and SRAMs, no tree or hold       55.2%
                                         buffers
routed area                              cells and SRAMs, tree and hold buffers       8,588 um2
routed utilization                       8,588 / 15,259 (sign-off: 56.3%)             56.3%
=======================================  ===========================================  ============

One step of the height grid either way (103.68 or 120.96 um) gives 61.0% or 52.2% routed, and one
step of the width grid (134.784 or 138.24 um) gives 57.0% or 55.6%. The outline of 136.512 x
112.32 um is the one nearest 56%, and the die that follows from it in section 2.2 is
582.336 x 288.09 um, 167,765 um2.

2.2 Die outline
---------------

All top logic lies in a strip at least 50 um high along the north edge of the die. The eight
partitions stand below it in four columns and two rows, all in orientation R0, with channels of
about 8 um between them and a margin of about 5 um to the west, south and east die edges. Column c
(c = 0 to 3, west to east) holds ``u_part{c}`` in the north row and ``u_part{c+4}`` in the south
row. The north row abuts the strip.

The planned figures are snapped to grids. The column step is 145.152 um (84 x 1.728 um), which
leaves 8.64 um channels and keeps every copy on the partition's own track repeat. The row step is
120.42 um on the 0.27 um row grid, which leaves an 8.10 um channel. The margins are 5.184 um west
and east, and 5.13 um south. The die size follows from these figures as shown below.

==========  ==================================================  ==========
Dimension   Sum                                                 Size (um)
==========  ==================================================  ==========
width       5.184 + 4 x 136.512 + 3 x 8.64 + 5.184              582.336
height      5.13 + 112.32 + 8.10 + 112.32 + 50.22               288.09
==========  ==================================================  ==========

The die is 582.336 x 288.09 um (167,765 um2), an aspect of 2.02 with the long side east-west, and the strip is
50.22 um high. Partition columns start at x = 5.184, 150.336, 295.488 and 440.640 um. The south
row spans y = 5.13 to 117.45 um, the north row y = 125.55 to 237.87 um and the strip y = 237.87 to
288.09 um. The middle of the strip (x = 291.168 um) lies over the channel between columns 1 and 2.
Both channel widths are within the limit of 10 um.

2.3 Layers and pins
-------------------

The partition routes signals on M1 to M6 and the top on M2 to M7, so the top has only M7 over a
partition. M8 and M9 carry power. M7 is vertical in ASAP7, so no east-west top wire can cross a
partition. The buses therefore run east-west in the strip on M4 and M6 and turn south on M7. The
north row is reached at its north edge, inside the strip, and the south row by M7 over the north
row down into the 8 um channel between the rows. No bus needs a feedthrough.

All partition signal pins are on its north edge, on M5 (and M3 where needed), grouped by bus and
at the same place in each copy. The ``clk`` pin is at the middle of that edge. At the top,
``atom_*``, ``force_*``, ``ring_*``, ``scan_*`` and ``rst_n`` are on the west edge within the
strip's height, and ``clk`` and ``grid_*`` are on the north edge about its middle.

2.4 Inside the partition
------------------------

The SRAMs stand in facing pairs (R0 and MY) along the south and side edges, flush with the
partition edge, with their pin edges toward a channel of logic. The port registers stand along the
north edge, and the lanes and crossbar between them and the SRAMs.

2.5 Strip arrangement
---------------------

The strip holds the top units along the data flow. The atom queue, weight unit, broadcast launch
register, charge scaling, force output register and register ring stand at the west end, near
their pins. The broadcast station, the grid port register and the final adder stand at the middle.
A column station stands over each column, and the pair stations over the channels between
columns 0 and 1 and between columns 2 and 3.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The design has two clocks, listed below with their settings in each mode.

============  ==========  ===========  =====================================================
Clock         func        shift        Notes
============  ==========  ===========  =====================================================
``clk``       943 ps      5.0 ns       enters at the middle of the north edge
``ring_clk``  5.0 ns      5.0 ns       asynchronous to ``clk``, west edge
============  ==========  ===========  =====================================================

Timing uses 30 ps of uncertainty for setup and 10 ps for hold, and 5% on-chip variation, early and
late, on cells and nets. The SRAMs have a typical view only and are derated by 10%. Setup is closed
at SS (0.63 V, 100 C) and hold at SS and FF.

The top's tree is rooted in the middle of the strip. It reaches the eight partition clock pins and
the strip's registers, balanced against the insertion delay that the partition's timing view
gives. Port budgets count from the mean clock arrival at the registers (section 6.4), and the
insertion delay is not taken from them.

3.2 Resets
----------

Each clock domain has its own reset input (``rst_n`` for ``clk``, ``ring_rst_n`` for
``ring_clk``), asynchronous and active low. Each goes through a two-flop reset synchronizer behind
the wrapper ``fg_reset_sync``, which synchronizes both assertion and release, so that its output
is a timed data signal. No register has an asynchronous reset, because an asynchronously asserted
reset reaches synchronous reset inputs untimed and can clear half of a stage. ASAP7 also has no
scan flop with an asynchronous reset.

The core reset tree works as follows:

1. The synchronized reset is stretched to at least four cycles (``rst_core``).
2. ``rst_core`` is registered once to clear the top's registers (``rst_top``) and once, inverted,
   to drive the ``rst_n`` pin of each partition (``rst_part_n``).
3. The partition registers ``rst_n`` at its pin before its other registers use it. A partition is
   therefore cleared one edge after the top and released one edge after it.
4. A port gate register (``port_open``) falls at the edge after the synchronizer output asserts and
   rises at the edge at which the partitions leave reset.
5. Each of ``atom_ready``, ``grid_ready`` and ``force_valid`` is one AND3 of its own register,
   ``port_open`` and the synchronizer output ``reset_sync_n``. The synchronizer output closes the
   pins one edge before ``port_open`` falls.

The stretch keeps a short pulse from releasing the top before the partitions. No partial sum left
from before the reset can then enter the top's tree after the top leaves reset. The edges of the
tree are given below. They are counted in rising edges of ``clk`` after ``rst_n`` falls, and N is
the number of edges that sample ``rst_n`` low.

=====================================================  ==============================
Event                                                  Edge after ``rst_n`` falls
=====================================================  ==============================
synchronizer output asserts and closes the pins        2
top registers take their reset                         5 to max(N, 4) + 4
partition registers take their reset                   6 to max(N, 4) + 5
``port_open`` rises                                    max(N, 4) + 5
first transfer possible                                max(N, 4) + 6
=====================================================  ==============================

Valid, phase, count and frame-position registers take the synchronous reset. Data registers have no
reset, and neither have the synchronizer stages nor the ring holding register (Keokuk-FG Interface,
section 7.5). SRAM contents are kept through a reset. The behaviour seen at the ports during and
after each reset is specified in the Keokuk-FG Interface, section 6.

In ``scan_mode`` each synchronizer's output follows its reset input directly, through a test
bypass multiplexer.

3.3 Modes and scan
------------------

The design has two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In ``shift``, both are
1 and both clocks run at 5.0 ns. Every register except the reset synchronizers and the stages of
the two-flop synchronizers is on a scan chain, inserted by the flow. A chain has one clock domain
and at most about 1,000 flops. The top has 39 chains: four in each partition, six of the top's own
on ``clk`` and one on ``ring_clk``. The chain list is given in the Keokuk-FG Integration Notes,
section 6.

The SRAM clock gate is the wrapper ``fg_clock_gate`` around ``ICGx1_ASAP7_75t_L``, with its test
enable tied to 0. Crossings between ``clk`` and ``ring_clk`` use the two-flop synchronizer
``fg_bit_sync`` in a request and acknowledge handshake, and the clear flag that goes with a request
has one of its own. The constraints bound each crossing to one ``clk`` period (943 ps).

4 Data formats
==============

Bit ranges are written [msb:lsb]. In the formulas, ``>>`` and ``>>>`` shift right with the
result rounded toward minus infinity, ``>>>`` keeping the sign.

4.1 Atom
--------

An atom arrives on ``atom_data[79:0]`` with the fields below.

=========  ======================================================================
Bits       Field
=========  ======================================================================
[15:0]     x, unsigned, 5 integer and 11 fraction bits, grid units, 0 <= x < 32
[31:16]    y, same format
[47:32]    z, same format, only the low 4 bits of the integer are used (z mod 16)
[63:48]    charge q, signed 16-bit integer in charge LSBs
[79:64]    tag, 16 bits, returned with the force
=========  ======================================================================

4.2 Weights and base index
--------------------------

For each coordinate c (x, y or z), F = c[10:0] is the fraction and I = c[15:11] the integer part.
The base index of the stencil is

    x0 = (Ix - 3) mod 32,  y0 = (Iy - 3) mod 32,  z0 = (Iz - 3) mod 16,

and the stencil points are (x0 + i) mod 32, (y0 + j) mod 32 and (z0 + k) mod 16 for i, j, k = 0 to
3. The node's grid is periodic in all three dimensions. A stencil that crosses an edge of the grid
wraps to the opposite edge. Weight w_i belongs to point base + i. For example, x = 10.25 gives
the points 7 to 10, with w0 on point 7 and w3 on point 10.

Weights are unsigned Q0.12 (value / 4096) and are computed in integers as follows.

::

    G   = 2048 - F                  1 to 2048
    sq  = (F * F) >> 10             f^2
    sqg = (G * G) >> 10             (1 - f)^2
    cu  = (sq * F) >> 11            f^3
    cug = (sqg * G) >> 11           (1 - f)^3
    w3  = (cu * 683) >> 12          f^3 / 6
    w0  = (cug * 683) >> 12         (1 - f)^3 / 6
    w1  = 2731 - sq + (cu >> 1)     2/3 - f^2 + f^3 / 2
    w2  = 4096 - w0 - w1 - w3

The four weights of a coordinate sum to 4096. Over all 2048 fractions w0 and w3 lie in 0 to 683
and w1 and w2 in 682 to 2731, which fits 12 bits.

4.3 Broadcast
-------------

The top sends one broadcast word per atom to all eight partitions on ``bcast_data[157:0]``.

====================  ==========================
Bits                  Field
====================  ==========================
[12i+11:12i]          wx_i, i = 0 to 3
[48+12j+11:48+12j]    wy_j, j = 0 to 3
[96+12k+11:96+12k]    wz_k, k = 0 to 3
[148:144]             x0
[153:149]             y0
[157:154]             z0
====================  ==========================

4.4 Grid word, banks and partial sum
------------------------------------

A grid word holds the fields below.

=========  ===================================================
Bits       Field
=========  ===================================================
[20:0]     ex, signed, field LSBs
[41:21]    ey, signed
[62:42]    ez, signed
[63]       parity, even over the whole word
=========  ===================================================

A word is good when the XOR of all its 64 bits is 0. Point (X, Y, Z) lies in bank
(X mod 4, Y mod 4, Z mod 4) at address {Z[3:2], Y[4:2], X[4:2]}. Partition p holds the eight banks
with Z mod 4 = p[2:1] and Y[1] = p[0]. Its local bank b (0 to 7) is b = {Y[0], X[1:0]}, so the bank
coordinates are bx = b[1:0], by = {p[0], b[2]} and bz = p[2:1].

For bank b of partition p, the point read and its weight product are

::

    i = (bx - x0) mod 4       X = (x0 + i) mod 32
    j = (by - y0) mod 4       Y = (y0 + j) mod 32
    k = (bz - z0) mod 4       Z = (z0 + k) mod 16
    addr   = {Z[3:2], Y[4:2], X[4:2]}
    xy     = (wx_i * wy_j) >> 12          12 bits
    wprod  = (xy * wz_k) >> 12            12 bits
    term_c = e_c(word) * wprod            signed 33 bits, exact, c = x, y, z

The partition's partial sum is returned on ``psum_data[99:0]``.

=========  =====================================================================
Bits       Field
=========  =====================================================================
[32:0]     px, sum of term_x over the partition's eight banks, signed 33 bits
[65:33]    py
[98:66]    pz
[99]       parity error, OR over the eight words read of the XOR of the word's bits
=========  =====================================================================

The sum of the 64 weight products of one atom is at most 4096, so a partial sum lies within
[-2^32, 2^32 - 1] and cannot overflow 33 bits.

4.5 Reduction, charge scaling and force
---------------------------------------

The reduction forms S_c, the sum of p_c over the eight partitions. Any sum of partial sums is a sum
of 21-bit field values times weight products that add up to at most 4096, so it lies within
[-2^32, 2^32 - 1]. The tree is therefore 33 bits wide throughout and exact, and carry-save forms
are resolved modulo 2^33. S_c has 12 fraction bits (field LSBs x 4096). The force is

    force_c = sat32((S_c * q + 2048) >>> 12),

the exact product, rounded to nearest with ties toward plus infinity, then saturated to
[-2^31, 2^31 - 1]. The force LSB is one field LSB times one charge LSB. The product can reach
2^35 after the shift, and saturation is reachable. The force leaves on ``force_data[111:0]``.

==========  ======================
Bits        Field
==========  ======================
[31:0]      fx, signed
[63:32]     fy, signed
[95:64]     fz, signed
[111:96]    tag of the atom
==========  ======================

An atom with a parity error still produces its force, computed from the words as read, and is
counted on the register ring (Keokuk-FG Interface, section 7.4).

4.6 Grid rows
-------------

The grid is loaded in rows of four points consecutive in x. A row arrives as ``grid_row[11:0]``
with ``grid_data[255:0]``, and its four points are placed as follows.

::

    grid_row   = {Z[3:0], Y[4:0], X[4:2]}
    point n    X = 4 * grid_row[2:0] + n, word grid_data[64n+63:64n], n = 0 to 3
    partition  p = {grid_row[9:8], grid_row[4]}
    bank       b = {grid_row[3], n}
    address    {grid_row[11:10], grid_row[7:5], grid_row[2:0]}

The word is stored as given, and parity is neither generated nor checked on a write. A full grid is
4,096 rows.

5 Pipeline and latency
======================

5.1 Gather pipeline
-------------------

Nothing stalls between the acceptance of an atom and its force. The stages at L = 2 (SLOTS = 4)
are given below, counted in rising edges of ``clk`` after the edge at which the atom is accepted.
Slot s runs from 0 to SLOTS - 1.

========================  ==========  ==================================================================
Edge                      Level       Stage
========================  ==========  ==================================================================
0                         top         atom register at the west pins
1, 2, 3                   top         weight unit, edge 3 being the broadcast launch register
4                         top         broadcast station at the middle of the strip
5                         partition   broadcast port register
6                         partition   crossbar, per-bank address and weight selection
7 + s                     partition   bank read of slot s, and xy of slot s registered
8 + s                     partition   wprod and read word of slot s registered together
9 + s                     partition   two 21 x 6 halves of each of the three products, word parity
10 + s                    partition   sum of the halves
11 + s                    partition   accumulation of slot s
11 + SLOTS (15)           partition   lane sum, ``psum`` port register
12 + SLOTS (16)           top         column stations, the two partial sums of each column registered
13 + SLOTS (17)           top         pair stations, columns 0 and 1, columns 2 and 3
14 + SLOTS (18)           top         final station, the two pair sums registered
15 + SLOTS (19)           top         final sum, charge Booth-recoded into a register
16 + SLOTS (20)           top         product of sum and charge, as two carry-save rows
17 + SLOTS (21)           top         add, rounding (+2048) and saturation
18 + SLOTS (22)           top         force output register at the west pins
========================  ==========  ==================================================================

The atom register loads whenever ``atom_valid`` is high, so that the late accept drives only
control, and a flag register marks the atom that was taken. In slot s, lane l reads bank
l x SLOTS + s. An SRAM is enabled for one cycle per atom, in its slot, and its clock is gated by
that enable. The next atom reloads the crossbar SLOTS cycles after this one, before the last slots
of this atom have multiplied, so each lane carries the weight product of a slot with that slot's
read data into the multiply. Each 21 x 12 product is split at weight bit 6 into two 21 x 6 halves,
which are registered and added in the next stage.

The partial sum of a partition is registered at its ``psum`` port 6 + SLOTS edges after the
broadcast port register (14, 10, 9 and 8 at L = 1 to 4). The hop from the partition pins, over the
north row for a south partition, leaves no room for a 33-bit adder at the column station. The
column station therefore only registers the two partial sums of its column, and each pair station
adds four partial sums through two carry-save levels and one 33-bit adder. The final station, at
the middle of the strip, registers the two pair sums as they arrive and adds them at the next edge,
so that the hop from a pair station and the 33-bit carry chain each have a cycle. In run T09, with
both in one cycle, that stage took 821 ps from clock to data at SS and missed setup by 60.4 ps
after routing, and it met only once the ECO had delayed the clocks of 22 final-sum registers. The
final sum is registered at the middle of the strip as well, and the hop from there to charge
scaling at the west end falls in the product stage (16 + SLOTS), which also Booth-selects and
compresses the rows.

5.2 Load pipeline
-----------------

A row accepted at edge 0 is taken into the grid port register at edge 0, passes stations at edges 1
and 2 and the partition's load port register at edge 3, and is written into its four banks at
edge 4. One row can be accepted per cycle.

5.3 Latency
-----------

The latency is the edge at which the force register loads less the edge at which the atom is
accepted (A). It is the same for every atom:

    latency = LATENCY = 18 + SLOTS = 22 cycles at L = 2.

The force register loads at edge A + LATENCY, and ``force_valid`` is high in the cycle after it. The
testbench's figure ``latency_cycles`` is counted in the same way. The atom register loads at edge 0.
The top then adds four edges before the partition (1 to 4), the partition 7 + SLOTS (5 to 11 +
SLOTS) and the top seven after it (12 + SLOTS to 18 + SLOTS), which gives 4 + 7 + 7 + SLOTS. The
limit is 28 cycles, which leaves a reserve of 28 - 18 - SLOTS cycles (6 at L = 2, 2 at L = 1) for
stations that placed timing may call for. One cycle of the reserve went to the final station. A
station added to a bus is added on the path to each partition, and all atoms keep one latency.

6 Sizes and margins
===================

6.1 Bus widths
--------------

The three long buses have the widths below, each with its valid.

====================  =========================================================  =========
Bus                   Content                                                    Wires
====================  =========================================================  =========
weight broadcast      12 weights of 12 bits, base index of 14 bits, valid        159
partial-force return  3 x 33 bits, parity error, valid                           101
grid load             256 data, 12 address, one valid for each partition         268 + 8
====================  =========================================================  =========

A weight needs 12 bits because its largest value is 2731 (section 4.2). A partial sum needs 33 bits
(section 4.4).

6.2 Tracks in the strip
-----------------------

The strip is 50.22 um high. Its east-west layers are M4 (48 nm pitch, about 1,040 tracks) and M6
(64 nm pitch, about 780 tracks), about 1,820 tracks in all. The supply straps of the strip take
about 380 of them, which leaves about 1,440. The global router's layer adjustment leaves about
1,080 of these to signal routes.

A column station only registers the partial sums of its column (section 5.1), so both partial sums
of column 1 run west over column 1 to the pair station of columns 0 and 1. The worst cut therefore
lies near x = 180 um, between that pair station and the column station of column 1. The broadcast
crosses it twice, once on its way to the middle station and once back to column 0. The wires that
cross the cut are estimated below for the strip arrangement of section 2.5.

=======================================================  =============
Wires across the cut at x = 180 um                       Count
=======================================================  =============
broadcast, launch register to middle station             159
broadcast, middle station to column 0                    159
grid load, middle to column 0 (two valids)               270
partial sums of column 1 to the pair station             2 x 101
pair sum of columns 0 and 1 to the final adder           101
final sum to charge scaling at the west end              101
reset, status and error signals                          about 30
buses and control                                        about 1,022
scan chains of the six partitions east of the cut        48
total                                                    about 1,070
=======================================================  =============

The cut takes about 74% of the 1,440 free tracks, and nearly all of the 1,080 that the layer
adjustment leaves. The count is an estimate. It is confirmed only when the top's global route
shows no overflow in the strip and a count of the nets that cross each x of the placed top agrees
with it, and neither has been done yet. Before routing, the corridor can also be judged on the
placed top with a rectangular uniform wire density (RUDY) estimate, as described in "AutoDMP:
Automated DREAMPlace-based Macro Placement", section "PPA Proxies". That estimate has not been run
yet.

6.3 Partition pins and M7
-------------------------

A partition has 543 signal pins, listed in the Keokuk-FG Interface, section 2.2. Its north edge
offers about 2,840 M5 tracks (48 nm pitch over 136.512 um), and the pins take about a fifth of
them. The south partition's buses reach it on M7 over the north partition of its column, which
offers about 2,130 tracks (64 nm pitch) less the M7 supply straps. The 543 wires take about a
quarter of them.

6.4 Port budgets
----------------

The top carries the long wire of each bus and therefore gets about two thirds of the period at the
partition ports. Two thirds of 943 ps is 629 ps, which is the input delay of the partition inputs
and the output delay of ``psum_valid`` and ``psum_data``. The partition keeps
943 - 629 - 30 = 284 ps, less setup or clock-to-output, which holds a register next to the pin and
a short wire. The hold budgets are a minimum input delay of 20 ps and a minimum output delay of 0.
``rst_n`` and ``part_id`` are timed like the other inputs. In shift mode each partition port has
2.5 ns each way, with the same hold budgets. All of them count from the mean clock arrival at the
partition's registers (its SRAMs not counted), and the full list is given in the Keokuk-FG
Integration Notes, section 8.

Because each budget counts from its own partition's mean clock arrival, a partition clocked d ps
before the top's registers leaves the top d ps less for the late budget and d ps more for the early
one, and a partition clocked late the reverse. The offsets that the budgets bear follow from the top's
own paths. In run R6 the input with the least late margin, ``u_part4/load_data[236]``, was
reached 599.2 ps after the top's mean clock arrival at SS, and the one with the least early margin,
``u_part2/bcast_data[3]``, 41.5 ps after it at FF. On those paths a partition may stand up to
629 - 599.2 = 29.8 ps before the top's registers at SS, and up to 41.5 - 20 = 21.5 ps after them at
FF, a window of about 51 ps. That is more than 20 ps, so the partitions' mean arrivals are held
within 20 ps of each other at SS, the figure that the plan gave. The window rests on the top's
paths of one run, and flat timing judges every input against its budget in every run.

The same 20 ps hold at SS for the top's port registers of each bus: the registers that launch the
broadcast and the grid load into the partitions and those that capture the partial forces. Flat
timing (``scripts/flat_timing.tcl``) finds them by the timing graph from the partition's cells on
the port nets and fails at SS if the eight partitions' means and the three buses' means spread over
more than 20 ps. In run R6 they spread over 30.6 ps: partitions 581.1 to 604.0 ps, port registers
598.5 (broadcast), 611.8 (partial force) and 604.0 ps (grid load). The corridor stage of the top
(``flow/keokuk_fg/clock_trim.tcl``) moves each partition whose mean lies outside the window that
the port registers leave into it, by flavour swaps on the buffers of its column's branch, and the
port budgets are repaired again after it. In run R8 the window was 18.3 ps (partitions 593.2 to
609.2 ps, port registers 598.2, 611.5 and 603.7 ps). At FF the partitions then spread over 31.1 ps:
the south row's branch is mostly wire, which keeps its delay at FF while buffers lose about half of
theirs, so a trim that holds SS spreads FF, and the early budgets, all met in R8, bear it.

6.5 Wire-density estimate
-------------------------

Each placed level is judged before routing by a rectangular uniform wire density (RUDY) estimate,
as described in "AutoDMP: Automated DREAMPlace-based Macro Placement", section "PPA Proxies"
(``scripts/wire_density.py``, limits 2.0 at the peak tile and 1.0 at the 99th percentile, on
2.16 um tiles). As in that section, demand and supply are smoothed with a Gaussian filter, here of
sigma two tiles (4.32 um). The figures of the top rest on the partition abstract and are
estimates. The estimate of the placed top of run T11 is compared below with the global route of
the same run (``scripts/density_compare.py``, unfiltered), as demand or wire over free tracks.

=======================  ===================  ===================  ========
Region                   Estimate, mean (pk)  Router, mean (peak)  Overflow
=======================  ===================  ===================  ========
strip, first 4.32 um     0.95 H (2.00)        0.71 H (0.91)        0
strip above              0.18 H (1.89)        0.36 H (0.91)        0
row channel              0.06 V (0.22)        0.20 H (0.63)        0
M7 over partitions       0.14 V (0.80)        0.29 V (1.00)        0
=======================  ===================  ===================  ========

The estimate was right that no region overflows and that the partition is uncongested (peak 0.80
over its SRAMs, where the router finds 0.49). It was wrong in three ways. Unfiltered, it puts the
whole length of a two-pin repeater net into its pin row: along the north partitions' edge, in the
first strip row, 200 such nets 120 um long drove the placed top of run T09 to a peak of 2.33,
while the router of the same run moved 179 of them out of that row by a median of 6.1 um (90%
within 16 um) with no overflow. It counts M7 over a partition with half the router's use, because
the router also takes the vertical stacks of the hops. And it finds the partition's densest tiles
over the SRAMs, where the router finds them along the north edge. With the filter the placed top
of run T11 gives 1.24 at the peak and 0.90 at the 99th percentile, and a top with M4 and M6
blocked over 65 um of the strip still fails (3.02).

7 Bus plan
==========

The three long buses follow the plan in the table below. Stations are given with the edge of
section 5.1 or 5.2 at which each registers the bus.

====================  ==================================================  ==================================================
Bus                   Route and layers                                    Stations (edge)
====================  ==================================================  ==================================================
weight broadcast      west end of strip, east on M4 and M6, south on M7   launch (3), middle of strip (4), partition (5)
partial-force return  north on M7, along the strip on M4 and M6           partition (15), column (16), pair (17), final (18)
grid load             north pins at the middle, along the strip on M4     pin register (0), two stations (1, 2),
                      and M6, south on M7                                 partition (3)
====================  ==================================================  ==================================================

The routed top must follow this plan, and ``scripts/bus_plan.py`` checks it on the routed
database. Its figures are given below. Those marked as routed come from the final routed top of
run R6 (``scripts/bus_slew.tcl`` on its final database with its SS parasitics). Run R8 took R6's
routed top and routed 17 bus nets again, on the same paths, so the layer shares and spacings of
R6 stand for it; the slacks are from flat timing of R8.

7.1 Stations
------------

Each station is given below with the edge at which it registers the bus, its planned place and the
median and extent in x of its registers as routed. Every station register lies in the strip
(y from 240.4 to 286.9 um).

====================  ==============  =====  ============================  =======================
Bus                   Station         Edge   Planned x (um)                Routed x, median (span)
====================  ==============  =====  ============================  =======================
weight broadcast      launch          3      over column 0 (5.2 to 141.7)  72.9 (55.7 to 90.3)
weight broadcast      middle          4      291.2 +- 36.3                 289.7 (272.5 to 307.6)
partial-force return  column 0 to 3   16     over the column +- 36.3       109.3, 213.9, 402.8, 511.5
partial-force return  pair 0, pair 1  17     146.0, 436.3 +- 36.3          145.3, 434.2
partial-force return  final           18     291.2 +- 36.3                 290.2 (272.5 to 308.5)
grid load             pin register    0      below its pin (251.1 to       293.0 (251.3 to 336.6)
                                             331.2) +- 8.0
grid load             station 1, 2    1, 2   along the strip               292.7, 294.2
====================  ==============  =====  ============================  =======================

The pin register station was planned at the middle +- 36.3 um. The grid pins themselves span
80 um, and with each register held below its own pin (run T11) the outermost 34 lay outside that
window while their pin wires are the shortest possible. The plan now places the station against
the pins' span.

7.2 Layers by hop
-----------------

The plan routes east-west runs in the strip on M4 and M6 and every hop over a partition on M7. The
share of routed length on each layer is given below for the main hops.

====================  ===============================  =========  ===  ===  ===  ===  ===  ===
Bus                   Hop                              Length um  M2   M3   M4   M5   M6   M7
====================  ===============================  =========  ===  ===  ===  ===  ===  ===
weight broadcast      launch to middle                 41,398     10%  12%  35%  11%  32%  0%
weight broadcast      middle, east-west to columns     85,168     19%  13%  40%  6%   22%  0%
weight broadcast      down to the south row            91,166     2%   2%   6%   3%   5%   83%
partial-force return  south row up to the column       88,056     10%  15%  9%   4%   7%   54%
partial-force return  column to pair                   71,738     41%  28%  26%  2%   3%   0%
partial-force return  pair to final                    36,193     32%  14%  29%  6%   20%  0%
grid load             station 2, east-west             145,327    25%  14%  39%  5%   18%  0%
grid load             down to the south row            156,169    3%   2%   6%   3%   5%   83%
====================  ===============================  =========  ===  ===  ===  ===  ===  ===

The hops over the north row run on M7 as planned (54% to 83% of their length, the rest being the
vertical stacks and the short runs at either end). In the strip, M2 and M3 carry 22% to 69% of
the east-west length where the plan has M4 and M6.

7.3 Repeaters
-------------

The spacing and driver of each layer are derived in the Keokuk-FG Repeater Spacing note
(``doc/repeaters.rst``, generated by ``scripts/repeater_plan.py``): at SS a BUFx6f holds the slew
at the next input to 256 ps over 200 um of M4, 259 um of M6 and 283 um of M7, and the fastest
spacing is 96, 152 and 157 um. Every hop to a south-row partition crosses 124 um of M7 over the
north row, where no cell can stand, so each south-row input is driven by a BUFx6f of its own
placed in the strip above its pin, and each south-row output by one in the row channel beside its
pin. The spacing measured on the routed top is given below (Manhattan distance between the pins
of a stage with a repeater at one end).

====================  ===============================  ===========  ========  ========
Bus                   Hop                              Median (um)  p90 (um)  Max (um)
====================  ===============================  ===========  ========  ========
weight broadcast      launch to middle                 46.7         110.3     140.0
weight broadcast      middle, east-west to columns     53.6         136.8     159.6
weight broadcast      down to the south row            101.4        123.7     146.9
partial-force return  south row up to the column       21.8         134.8     161.8
partial-force return  pair to final                    46.2         107.0     127.2
grid load             station 2, east-west             86.7         114.8     144.0
grid load             down to the south row            67.9         123.8     186.2
====================  ===============================  ===========  ========  ========

Every measured spacing lies inside the derived 200 um of M4. In run R6 no bus pin is over the slew
limit at SS (the worst is 304.0 ps, on the grid load from station 2). In run T11, 49 pins were,
all on hops to or from the south row whose last stage also ran 50 to 100 um on M2 to M6 in the
strip or the row channel before or after its 124 um of M7.

7.4 Feedthroughs
----------------

The partition abstract has no feedthrough, and none is used. The south row is reached by M7 over
the north partition of the same column, which the abstract leaves to the top (section 6.3).

7.5 Worst slack
---------------

The worst slack of each bus through the partition ports is given below, from flat timing across
both levels with extracted parasitics (``scripts/flat_timing.sh``), setup at SS and hold at FF, in
each mode. The figures are those of run R14 (run R8, which Release 1.1 repeated, in brackets,
func).

====================  ===================================  ==========================
Bus                   func, setup SS / hold FF             shift, setup SS / hold FF
====================  ===================================  ==========================
weight broadcast      +158.2 / +44.8 ps (+155.0 / +40.9)   +4,215.2 / +44.8 ps
partial-force return  +385.0 / +16.4 ps (+400.3 / +15.8)   +4,442.0 / +16.4 ps
grid load             +113.1 / +48.4 ps (+110.2 / +53.8)   +4,170.1 / +48.4 ps
====================  ===================================  ==========================

8 Power
=======

A partition has M1 rails, M5 vertical and M6 horizontal straps, and its supply pins are its M6
straps. The SRAMs' M4 supply pins are met by M5 straps across them. The top adds M7 straps over the
partitions, strip rails and straps, and M8 and M9 meshes. It is fed from a bump array on M9, which
the top's sign-off takes as its sources. The bumps of each rail are at a pitch of 40 um or less.

Static IR drop is limited to 3% per rail. The drops of the two levels add, and the limit is shared
as 0.7% within a partition and 2.3% in the top.

Each SRAM counts at 2.5 mW in sign-off, on top of what its Liberty gives (1.345 pJ for each clock
edge and 0.13 mW of leakage). Each SRAM clock is gated by its enable, and an idle bank draws little
more than leakage. The SRAM figures are estimates, because the macro has a typical view
only. They are derived below for the sustained rate of one atom every four cycles, at which each
bank is read once per atom.

================================  ===============  =============================================
Item                              Power (mW)       Basis
================================  ===============  =============================================
one SRAM, clock                   0.36             1.345 pJ x 1.06 GHz / 4
one SRAM, leakage                 0.13             Liberty
one SRAM, sign-off addition       2.5              fixed figure per macro
one SRAM, total                   about 3.0
eight SRAMs of a partition        about 24         about 1.6 W/mm2 over the partition
64 SRAMs                          about 191
================================  ===============  =============================================

Without the clock gate, an SRAM would draw about 4.1 mW (1.43 mW of clock power). The power of the
logic is to be measured on the routed netlist with the activity of the testbench's workload run.

9 Targets
=========

The targets and the means by which each is measured are listed below.

=========================  =================================================  ==============================================
Item                       Target                                             Measured by
=========================  =================================================  ==============================================
core clock                 1.06 GHz (943 ps), setup at SS, hold at SS and FF  sign-off at both levels, flat timing
ring and scan clocks       200 MHz                                            sign-off at the top
throughput                 one atom every 4 cycles or fewer                   testbench, ``FIGURE atom_interval_cycles``
latency                    28 cycles or fewer, equal for every atom           testbench, ``FIGURE latency_cycles`` and ``latency_spread_cycles``
partition utilization      56% at RTL freeze                                  floorplan check on the placed partition
SLVT cells                 at most 25% at each level                          project script
static IR drop             0.7% partition, 2.3% top, 3% per rail in all       sign-off at both levels
channels                   at most 10 um                                      floorplan check
port budgets               met in flat timing with extracted parasitics       flat timing across both levels
cells                      about 24,000 a partition, 30,267 at the top        first synthesis (section 1.2)
=========================  =================================================  ==============================================

The results measured so far, apart from the synthesis counts of section 1.2, are listed below with
the run that produced each. Figures that rest on the SRAM's typical-only model are estimates.

=========================  ============================  =====================================================
Item                       Result                        Run
=========================  ============================  =====================================================
latency                    22 cycles, spread 0           ``workload``, ``signoff run signoff/keokuk_fg.toml
                                                         --only lock,design,bench,coverage,mutants`` at
                                                         commit 1f15dad
partition placed cells     21,412, 1,557 scan flops      first placement of the partition, ORFS base variant
partition setup at SS      WNS +16.2 ps, TNS 0           same placement, with OCV, uncertainty and scan
                                                         flops (estimate)
partition utilization      55.2%                         same placement
partition SLVT cells       22.0%                         same placement
channels                   8.64 um and 8.10 um           top floorplan as configured
partition utilization      55.2% placed, 56.3% routed    run T05 (repeats P04), floorplan check
partition sign-off         SIGNOFF PASS, 29 checks       run P05 at commit de3f3bc (repeats P04)
top setup at SS            +13.2 ps                      run R14, sign-off run
top hold                   +15.3 ps at FF                same run
top IR drop                1.78% VDD, 1.46% VSS          same run
top slew                   0 pins over 320 ps            same run (worst 300.6 ps at SS)
top port skew              31.2 ps                       same run
SLVT cells                 21.2% partition, 19.5% top    runs P04 and R14, project script
flat timing                setup +7.8 ps, hold +12.9 ps  run R14, ``scripts/flat_timing.sh``, every
                                                         budget met
clock window at SS         17.6 ps (limit 20 ps)         run R14, flat timing
routed buses               23 breaches                   run R14, ``scripts/bus_plan.py`` (open)
=========================  ============================  =====================================================

At RTL freeze the partition's routed utilization is 56.3% (section 2.1). The top is routed and
passes 25 sign-off checks of run T11; hold, slew and port skew are open, and flat timing and the
bus plan are not yet met (sections 6.4 and 7).
