==============
R1 Release 1.0
==============

Release 1.0 is commit eee4feb. Its ``make signoff`` was started at 12:34 in a fresh clone of that
commit, with an empty ``build/``, and built both levels from RTL. The partition was routed and
signed off in about 25 minutes, and the top went through synthesis, placement, the tree, routing
and the ECO to its views by 15:11 (6 threads).

The run did not end as written. ``make signoff`` called the partition's views a second time inside
``partition_signoff``, while the top was being built, and that rewrote the partition's Liberty
views. When ``top_signoff`` then called the top's flow again, make found the views newer than the
top's synthesis and started the top again from scratch. That second build was stopped at global
route, and the steps of ``top_signoff`` after its views were run by hand, by the same commands, on
the first build's results (the ECO's ``6_final``, the views in ``build/keokuk_fg/final``). The
wire-density check read ``3_place.odb`` of the second build, made from the same inputs by the same
flow. The Makefile writes each level's views once since 901c18c.

Sign-off
========

The figures below are those of the two ``signoff run`` reports (excerpts
``runs/excerpts/r1_bank_partition_signoff.txt`` and ``r1_keokuk_fg_signoff.txt``).

================================  ==========================  ===============================
Item                              bank_partition              keokuk_fg
================================  ==========================  ===============================
verdict                           SIGNOFF PASS, 29 checks     SIGNOFF FAIL, 29 passed,
                                                              ``electrical`` failed
setup WNS, func, SS               +7.8 ps, TNS 0              +10.6 ps, TNS 0
hold WNS, func, FF                +12.3 ps                    +6.2 ps
data slew, SS                     0 pins over                 5 pins over, worst 426.4 ps
clock pin slew, TT                16.7 ps                     43.0 ps
port skew, clk, SS                8.5 ps                      46.4 ps of 47.15
IR drop, VDD                      0.33%                       1.78%
DRC, LVS                          0, clean                    0, clean
power, workload at TT             33.8 mW                     300.0 mW
SLVT share (own check)            pass                        19.3%
================================  ==========================  ===============================

The partition's figures equal those of P05, and its Liberty views came out byte-identical. The
top's routed setup before the ECO was -0.9 ps, as in T11. The ECO added 630 cells, held 42
groups of early port registers back (``port_skew.tcl``, at most six registers a buffer) and gave
97 south-row hops repeaters at both ends of their M7 run (``south_hop_slew.tcl``)::

    [INFO FLW-1161] Port registers: 380, 42 clock buffers added for early ones, 0 still early by more than 38 ps
    [INFO FLW-1170] South-row hops over 290.0 ps at SS: 97 given repeaters at their M7 run (96 buffers added, 80 drivers moved); 11 misses left
    [INFO FLW-1103] ECO cells: 630 added, 14 removed, 10 resized, 0 flavour swaps, 80 moved

Slack, clocks and the record pass. The five slew misses at SS are ``u_part1/bcast_data[40]`` and
two buffers on the same net (about 426 ps), driven by a BUFx2 that the ECO's own repair placed at
the middle station for a 150 um run to column 1, ``place20005/A`` (341.4 ps, behind a repair
buffer in the row channel whose wire runs up the column channel), and ``place18271/A`` (320.6 ps).

Own checks
==========

=====================  ======  ======================================================================
Check                  Result  Figures
=====================  ======  ======================================================================
flat timing            FAIL    setup -7.6 ps SS (reset to ``u_part7``), hold -9.3 ps FF
                               (``u_part1/psum_data[56]``); reset 120.3 ps and ``u_part4/load_valid``
                               76.2 ps past their 629 ps budget; ``u_part2/bcast_valid`` 0.8 ps
                               inside its 20 ps early budget; shift scan input to ``u_part7`` 160.6
                               ps past 2,500 ps
routed buses           FAIL    1,569 breaches (broadcast 1,186, partial force 372, grid load 11)
scan shift             PASS    39 chains, 16,170 flops
SLVT, floorplan        PASS
wire density           PASS
=====================  ======  ======================================================================

The broadcast's late margin is +2.5 ps (T11: -16.9 ps). The partitions' mean clock arrivals lie
within 18.1 ps of each other at SS (570.1 to 588.2 ps), against 606.5 ps at the top's registers.
Flat bus slacks, setup at SS and hold at FF in func: broadcast +101.8 and +25.2 ps, partial force
+417.6 and -9.3 ps, grid load +45.7 and +41.4 ps (excerpts ``r1_flat.txt``, ``r1_bus_plan.txt``).

Since the release, the flow holds the reset register at the strip's middle and moves the
row-channel detour of ``u_part4/load_valid`` into the strip (a0935c1). Neither has been through a
full run.

Second slew pass
================

After the release, ``flow/common/eco.tcl`` ran once more on R1's routed top (variant ``r1slew``,
8 threads) with ``south_hop_slew.tcl`` alone and a target of 250 ps (``HOP_SLEW_TARGET``). It gave
130 nets repeaters, sized 27 cells, moved the two row-channel detours into the strip and routed
clean. ``signoff run --only levels,slack,clocks,electrical -D variant=r1slew`` then gave setup
+11.2 ps at SS, hold +14.5 ps at FF and clocks passing, with 4 pins over the slew limit at SS
(worst ``place18271/A`` at 342.7 ps) and none at TT or FF. Each pass judges slew on the wires
before it routes again, so its repairs move the misses rather than end them. This result has no
whole sign-off run, flat timing or views, and the release stands as recorded above.

What stays open
===============

Release 1.0 is not signed off: the top misses slew on five pins, and flat timing and the routed-bus
check fail. Each stands in ``signoff/pending``. ``--release`` was not run, since it asks that every
level pass. The top's picture is ``runs/pictures/keokuk_fg_routed_r1.png`` (the flow's final
routing view, without the supply nets).
