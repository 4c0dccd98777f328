===============================================================
R13: one make signoff from an empty build, with the margin step
===============================================================

Run R13 is ``make signoff`` in a fresh clone with an empty ``build/``, at 12 threads, from RTL to
both levels' sign-off and the project's own checks. Its top has a new last step in the flavour
stage (``flow/keokuk_fg/margin_flavour.tcl``, commit c3882f9), which brings the paths under
12.8 ps of setup at SS or 15.4 ps of hold at FF back over those marks by flavour swaps. The
targets lie 0.5 ps above the top's slacks in Release 1.1 (run R10: +12.3 and +14.9 ps), which run
R12 had lost in the port window step. Run R14 (``runs/r14_port_window_fast.rst``) then ran the
flavour stage again in a copy of R13's build, with the port window moving only the late end, and
R14's top is the one signed off.

Steps
=====

========================  =====  =====================================================================
Step                      Time   Note
========================  =====  =====================================================================
``make signoff`` started  02:56  fresh clone at commit 5730c19, empty ``build/``
clone moved to c3882f9    03:16  ``git pull``, fast-forward, while the partition's views were written;
                                 c3882f9 changes four files of the top's flow only
                                 (``flow/keokuk_fg/Makefile``, ``margin_flavour.tcl``,
                                 ``port_registers.tcl``, ``port_window.tcl``)
partition views written   03:17  then the partition's checks in the background (SIGNOFF PASS by
                                 03:24), and the top's flow, which read ``flow/keokuk_fg/Makefile``
                                 of c3882f9 from its start
top routed                04:13
ECO and slew passes       05:56  variants ``eco``, ``eco_slew``, ``eco_slew3``
corridor stage            06:26  variant ``eco_corridor``
flavour stage             06:32  variant ``eco_flavour``: slew flavour, port window, margin step
top views                 06:37
top sign-off, own checks  07:08  ``make`` exit 2: the routed-bus check fails, every other check
                                 passes
========================  =====  =====================================================================

The partition's inputs are the same at both commits, so every stage ran on the files of c3882f9.
Make recorded the input stamps of c3882f9 at the end of each level's checks.

R13 repeats R11 and R12 where their inputs are the same. The partition's ``6_final.odb`` and the
top's ``3_place.odb`` and ``5_route.odb`` are byte-identical to R11's (sha1 ``3e253b9c05ad627e0d8c``,
``158a00a2052fe2188f7c`` and ``454e762505579e2daa33``). The port window step gave R12's figures: a
window of 22.5 ps before it, 55 partial-force leaves from L to SL and 6 broadcast leaves one flavour
slower, 14.0 ps after it.

The margin step
===============

The step reads the slow and the fast corner in one session with the flow's SDC, in which
``scan_en`` is free, so that scan links are timed too; its setup search leaves out the shift paths
from ``scan_in`` and ``scan_en``, which sign-off times at the shift clock. On R12's flavour database
this session's worst setup and hold equalled sign-off's (+8.4 ps at SS, +11.2 ps at FF). From the
flavour stage's log::

    [INFO FLW-1251] Margin, before: setup -64.8 ps at SS, hold 11.2 ps at FF, SLVT 8834 of 45048 cells (19.61%)
    [INFO FLW-1251] Margin, after round 1 (83 swaps): setup -64.8 ps at SS, hold 15.4 ps at FF, SLVT 8833 of 45048 cells (19.61%)
    [INFO FLW-1251] Margin, after round 2 (1 swaps): setup -1988.7 ps at SS, hold 15.4 ps at FF, SLVT 8833 of 45048 cells (19.61%)
    [INFO FLW-1251] Margin, after round 3 (0 swaps): setup -1988.7 ps at SS, hold 15.4 ps at FF, SLVT 8833 of 45048 cells (19.61%)
    [INFO FLW-1251] Margin, after 49 SLVT cells back to LVT: setup -64.8 ps at SS, hold 15.4 ps at FF, SLVT 8784 of 45048 cells (19.50%)
    [INFO FLW-1254] Margin: 84 flavour swaps, 49 SLVT cells back to LVT

The setup figure of these lines is the worst of every path under the flow's SDC, so it is the
shift path from ``scan_in[29]`` into ``u_part7`` (-64.8 ps, which the flow's SDC times with 380 ps
of input delay at the functional clock). The -1,988.7 ps after round 2 was read by the same session
after one register swap, and was gone after the next swaps. On R12's flavour database the step made
the same 84 swaps, and a fresh session on its result read +13.2 ps of setup on the functional paths
and +15.4 ps of hold; sign-off of R13 reads +13.2 and +15.3 ps (below). The -1,988.7 ps is
therefore taken for an artefact of the timer's incremental update; its cause was not traced.

The 84 swaps that stood:

====================================  =====  ================================================================
Swap                                  Count  Paths
====================================  =====  ================================================================
``SDFHx1`` L to R, hold               54     scan links (QN to SI) and short paths into the grid-load
                                             port registers; the launching register, or the capturing
                                             one where nothing else could be slowed; 19 of them are port
                                             registers of the buses (7 broadcast, 5 grid load, 7 partial
                                             force)
``BUFx2`` L to R, hold                8      input buffers of ``grid_data``, ``atom_data`` and
                                             ``ring_in_data``
``AND5x1`` SL to L, hold              1      into ``u_atom_queue/grid_ready_q``
``BUFx2`` R to L, setup               21     hold buffers of the ``grid_data`` inputs into ``u_load_dist``,
                                             one each, +7.2 to +8.0 ps of setup
====================================  =====  ================================================================

The port registers' flavour changes their clock-to-output, which the partitions' port budgets
count; flat timing gives every budget the same margin as R12 (below).

Sign-off
========

Excerpts: ``runs/excerpts/r13_bank_partition_signoff.txt`` and ``r13_keokuk_fg_signoff.txt``.

================================  ==========================  ===============================
Item                              bank_partition              keokuk_fg
================================  ==========================  ===============================
verdict                           SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
setup WNS, func, SS               +7.8 ps, TNS 0              +13.2 ps, TNS 0
hold WNS, FF                      +12.3 ps                    +15.3 ps
data slew                         0 pins over                 0 pins over, worst 300.6 ps (SS)
clock pin slew, TT                16.7 ps                     40.6 ps
port skew, clk, SS                8.5 ps                      31.0 ps of 47.2
IR drop                           0.33% VDD                   1.78% VDD, 1.46% VSS
DRC, LVS                          0, clean                    0, clean
power, workload at TT             33.8 mW                     300.2 mW
================================  ==========================  ===============================

The partition's figures are P05's and R11's. The top's worst setup path is the input
``grid_data[151]`` to its port register in ``u_load_dist``; its worst hold path at FF is the input
``ring_in_data[6]`` to ``u_ring_node/in_data[6]``, the same in both modes. ``record`` passed with
20 of 20 items against ``runs/signoff.csv``, which holds Release 1.1's figures and
``excepted_endpoints`` = 164.

Against Release 1.1
===================

Figures that Release 1.1 meets (run R10) against R13; each is within its limit in both:

=====================================  =====================  =====================
Figure                                 R10                    R13
=====================================  =====================  =====================
top setup, SS                          +12.3 ps               +13.2 ps
top hold, FF                           +14.9 ps               +15.3 ps
flat setup, SS                         +7.8 ps                +7.8 ps
flat hold, SS and FF                   +28.1 and +12.8 ps     +33.3 and +12.9 ps
clock window, SS                       18.3 ps                14.0 ps
grid-load late budget, SS              +13.6 ps               +17.5 ps
partial-force early budget, FF         +10.0 ps               **+9.3 ps**
broadcast late budget, SS              +41.4 ps               **+31.6 ps**
grid-load early budget, FF             +24.8 ps               **+23.0 ps**
``rst_n`` late budget, SS              +110.9 ps              **+106.8 ps**
``scan_in`` early budget, shift, FF    +23.9 ps               **+17.7 ps**
``scan_out`` early budget, shift, FF   +20.6 ps               **+19.9 ps**
broadcast bus slack, setup SS          +155.0 ps              **+147.2 ps**
partial-force bus slack, setup SS      +400.3 ps              **+385.0 ps**
grid-load bus slack, hold FF           +53.8 ps               **+48.4 ps**
data slew, worst                       304.0 ps               300.6 ps
clock pin slew, TT                     51.4 ps                40.6 ps
port skew, clk, SS                     34.2 ps                31.0 ps
SLVT share, top                        19.5%                  19.5%
IR drop, top                           1.78% VDD, 1.46% VSS   1.78% VDD, 1.46% VSS
routed-bus breaches                    29                     23
=====================================  =====================  =====================

The partition is the same database in both. Six port budget margins and three bus slacks are
smaller than in R10, in bold above; R10's are those of R8, whose databases R10 repeated (Integration Notes, section 8). Run
R11, the same top before the flavour stage, gave broadcast late +42.6 ps and ``rst_n`` late
+99.7 ps, the other four budget margins within 0.3 ps of R13, and bus slacks of +158.2 ps
(broadcast setup), +389.8 ps (partial-force setup) and +48.4 ps (grid-load hold). So most come
from building the top again after the W1 change, and the port window step took 11.0 ps from the broadcast late margin, since it put
six leaf clock buffers of the broadcast port registers one flavour slower. Without those six swaps
the window would have been 17.7 ps by the step's own figures (broadcast 603.2 ps, partial force
620.9 ps), under R10's 18.3 ps; that variant was not run. The top's ECO stages hold the budgets
with a margin of 5 ps, not at R10's figures, and the margin step does not target them. The top's
power at TT is 300.2 mW (R10 299.8 mW), which no target limits.

The partial-force early budget
==============================

Flat timing gives the partial-force outputs' early margin at FF as +9.3 ps at
``u_part5/psum_data[94]`` (R10: +10.0 ps at ``u_part5/psum_data[92]``). It reads a port's early
arrival on the clock path derated early (0.95) and counts it from the partition's mean clock
arrival, the midpoint of the early and the late arrival. A partition whose clock comes later
therefore loses about 5% of the extra latency. ``u_part5``'s mean arrival at FF is 403.0 ps in R11,
R12 and R13, against 390.7 ps in R10: 12.3 ps later, about 0.6 ps of margin.

A probe of R12's flat session at FF (not part of the flow) swapped flavours and read the figure
again:

=========================================================  ================  ===============
Swap                                                       u_part5 mean, FF  early margin
=========================================================  ================  ===============
none (``clock_partition_u_part5`` L)                       403.0 ps          +9.3 ps
``clock_partition_u_part5`` to SL                          398.3 ps          +9.6 ps
``clock_partition_u_part5`` to R                           415.4 ps          +8.6 ps
receiving buffer ``south_hop_out_19822274``, L, R or SL    403.0 ps          within 0.1 ps
=========================================================  ================  ===============

Closing it takes ``u_part5``'s clock about 14 ps earlier at FF while it stays inside the clock
window at SS, where it lies at 611.6 ps in a window of 606.9 to 620.9 ps. That has not been tried,
and the figure is listed as open.

Own checks
==========

=====================  ======  ======================================================================
Check                  Result  Figures
=====================  ======  ======================================================================
flat timing            PASS    both modes at SS and FF, every port budget met; func setup +7.8 ps (SS),
                               hold +33.3 ps (SS) and +12.9 ps (FF, inside the partitions); clock
                               window at SS 14.0 ps (606.9 to 620.9 ps) against 20 ps; at FF 40.4 ps,
                               not judged; tightest budgets grid load late +17.5 ps (SS), partial
                               force early +9.3 ps (FF)
routed buses           FAIL    23 breaches (broadcast 19 on 12 nets, grid load 4 on 2 nets), every
                               station in its place; bus slacks, setup at SS / hold at FF: broadcast
                               +147.2 / +47.4 ps, partial force +385.0 / +16.4, grid load +113.1 /
                               +48.4
scan shift             PASS    39 chains, 16,171 flops at the top, after the synchronizer-stage rule
                               (5 synchronizers, 10 plain stages on no chain); 4 chains at the
                               partition
SLVT                   PASS    top 19.5%, partition 21.2% of logic cells
floorplan              PASS    both levels
wire density           PASS    both levels
=====================  ======  ======================================================================

The wiring is R12's: the flavour stage changes no wire, so the routed-bus breaches and the layout
picture (``runs/pictures/keokuk_fg_routed_r12.png``) are the same. Excerpts: ``r13_flat.txt``,
``r13_bus_plan.txt``.

Not run
=======

``signoff run --release`` was not run, since the routed-bus check fails.
