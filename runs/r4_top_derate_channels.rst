==================================================================
R4 Top rebuilt with the partition derate and closed channels
==================================================================

Run R4 is ``make signoff`` of commit c6e4020 in a fresh clone, started at 03:58 while run R3 was
routing its top. Its ``build/`` held only run R3's partition results, with R3's input stamps, so that
the partition was not built again (its inputs are those of R3). The top was built from synthesis. The
signoff file ``signoff/pending`` was that of this record's commit, without the row for the top's
``electrical`` class. The run had not ended when this record was written: its second ECO pass was
running. Every figure below comes from the first ECO pass (variant ``eco``) through
``signoff run --only levels,slack,clocks,electrical -D variant=eco``, flat timing
(``scripts/flat_timing.sh`` on a netlist and SPEF written from ``eco/6_final.odb``) and
``scripts/bus_plan.py`` on the same database, or from the flow's logs. None of it is a sign-off of
the top.

Changes under test
==================

Each comes from a cause found on run R2 or on run R3's intermediate databases.

1. Flat hold on the partial-force return (R2: -5.0 ps at SS, -4.7 ps at FF). The partition's Liberty
   view gives each output one arc from ``clk``, which ``write_timing_model`` takes from the late
   path. In the partition alone, with 40 ps of slew at ``clk``, the earliest arrival at
   ``psum_data[50]`` is 255.4 to 266.3 ps at SS against 301.8 to 313.8 ps latest (0.849 at 40 ps),
   and 155.8 against 179.2 ps at FF (0.869). The top's SDC now derates the view by 0.85 for early
   delays. On run R3's tree this took 16.6 ps off the hold slack of ``u_part1/psum_data[50]`` at FF,
   and 405 partial-force endpoints at FF came under the 15 ps margin, for the flow to repair.
2. The shift budget of the chain inputs (R2: ``u_part7/scan_in[2]`` 148.2 ps late). In functional
   mode their input delay is 50 ps, so the wire across the die to a partition never bound. The flow's
   SDC now gives them 380 ps.
3. The partitions' clock balance. On R3's routed top before the ECO, flat timing put every
   partition's registers 13.6 to 16.7 ps earlier at SS than the balance assumed (about 9 ps at FF),
   with the top's mean equal in both (536.2 ps). The balance took the partition's insertion as the
   mean of the view's ``max_clock_tree_path`` rise and fall, 177.4 ps at SS, where its registers'
   mean is 162.3 ps at 20 ps of slew at ``clk`` and 167.7 ps at 40. The views now carry a table of
   that mean against the slew, and the balance reads it at each pin's slew (163.3 to 165.8 ps here).
4. Routed buses (R2: 1,510 breaches). Route guides alone on R3's tree (``4_cts.odb``), judged by
   ``scripts/bus_plan.py --guides``: 615 breaches as the flow stood, 241 with M7 also at a tenth in
   the column channels and margins, 118 with M3, M5 and M7 closed there, no overflow in any, and 3%
   less wire (1,042,917 against 1,013,266 um). The flow now closes them.

Flow
====

======================================  ====================================  ==========================
Item                                    R4                                    R3 (same stage)
======================================  ====================================  ==========================
hold buffers after the tree             4,581 (2,092 endpoints)               3,969 (2,330 endpoints)
global route wire                       1,018,694 um, no overflow             1,042,917 um, no overflow
setup at global route, SS (flow SDC)    -87.1 ps, on ``u_part7/scan_in[0]``   +15.0 ps
partitions after routing, SS            +36.9 to +109.7 ps from the top's     +5.9 to +77.6 ps (old
                                        (table)                               estimate)
ECO: balance                            22 buffers in, 13 out, 5 at the       10 in, 11 out, 2 at the
                                        register root, 7 flavour swaps        root, 4 swaps
ECO: top registers' mean, SS            524.1 to 637.5 ps                     536.2 to 578.0 ps
ECO: cells added                        421                                   246
ECO: after, SS (flow SDC)               setup -66.7 ps on                     setup +11.5 ps, hold
                                        ``u_part7/scan_in[0]``, hold +4.0 ps  +23.6 ps
ECO: after, FF                          hold +8.8 ps                          hold +10.7 ps
======================================  ====================================  ==========================

The routed partition branch came out 37 to 110 ps later than the top's registers, against the
balance made after the tree on placement estimates, and no balance buffer was left to take out on
four of the partitions. The ECO therefore held the top's registers back by five buffers at their
root and balanced the partitions to -26.2 to +0.2 ps of them at SS on the table. The flow's setup
miss on ``u_part7/scan_in[0]`` is against the flow's 380 ps only: repair found no move for it
(RSZ-0062), and sign-off's functional constraints keep 50 ps there.

Results on the first ECO pass
=============================

Partial sign-off (``levels``, ``slack``, ``clocks``, ``electrical``)::

    FAIL  electrical   7 of 13 items passed, 166 s
            fail slew/func/SS: 13 pins over; worst place16762/A 0.3801 ns (at most 0.32), place17511/A 0.3795 ns (at most 0.32)
            fail slew/func/TT: 9 pins over; worst place17511/A 0.3659 ns (at most 0.32), u_part7/bcast_data[25] 0.3402 ns (at most 0.32)
            fail slew/func/FF: 5 pins over; worst place17511/A 0.3601 ns (at most 0.32), place20185/A 0.3305 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 166 s
    PASS  clocks       16 of 16 items passed, 390 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: period_ns=0.943 setup_slack_ns=0.011313 hold_slack_ns=0.003971

Flat timing (excerpt ``runs/excerpts/r4_eco_flat.txt``):

=======================================  ======================  =====================
Figure                                   R4, first ECO pass      R2, final
=======================================  ======================  =====================
worst setup, SS                          +7.8 ps                 -9.5 ps
worst hold, SS and FF                    +4.8 ps and +9.6 ps     -5.0 ps and -4.7 ps
partial-force hold (bus)                 +4.8 ps                 -5.0 ps
shift, ``scan_in`` late budget           33.2 ps inside          148.2 ps past
broadcast late budget                    25.9 ps past            19.3 ps inside
grid-load late budget                    90.4 ps past            18.3 ps past
partitions' mean clock arrivals, SS      607.7 to 643.1 ps       550.8 to 569.8 ps
top registers' mean, SS                  646.2 ps                587.8 ps
partitions' mean clock arrivals, FF      380.7 to 407.5 ps       343.0 to 364.2 ps
=======================================  ======================  =====================

Flat timing fails in one session of four (``func`` at SS), on two port budgets. Both misses are at
``u_part4``, whose registers are clocked 38.5 ps before the top's at SS; the partitions spread over
35.4 ps at SS, against the specification's 20 ps.

The routed-bus check found 1,011 breaches on 104 nets (R2: 1,510; R1's lay on 449 nets): 316 on the
broadcast, 689 on the partial-force return and 6 on the grid load. Every station is in its place and
the strip cut is within its tracks. The breaches left run in the gcells that straddle a partition's
edge, which the closed regions do not cover, for example ``net20860`` on M5 at x = 577.31 um down
the east margin (excerpt ``runs/excerpts/r4_eco_bus_plan.txt``).

The picture of the first ECO pass is ``runs/pictures/keokuk_fg_routed_r4_eco.png``: the column
channels carry no wire, and the hops cross the north row on M7.

Findings
========

- The derate on the partition view and the chain inputs' budget did what they were for: flat hold
  and the shift budget pass, and so does flat setup.
- Closing the channels' vertical layers cut the routed breaches by a third, and the rest sit at the
  partitions' edges.
- The slew-aware insertion is right for the estimate the balance uses, but the routed branch still
  moves by up to 110 ps after the tree is balanced on placement estimates, and whole 24 ps buffers
  at the pins and the root leave the partitions 35 ps apart in flat timing. A branch balanced on the
  parasitics that sign-off sees, and kept through routing, is still to be built.
- 13 slew pins at SS after the first pass, against R3's 1; the second pass had not ended.

After the second ECO pass
=========================

R4's whole top sign-off ended at 08:43, after this record was first written, on the second pass
(variant ``eco_slew``)::

    FAIL  electrical   7 of 13 items passed, 114 s
            fail slew/func/SS: 5 pins over; worst place17511/A 0.3795 ns (at most 0.32), u_part1/load_data[227] 0.3436 ns (at most 0.32)
    FAIL  record       19 of 20 items passed, 0 s
            fail hold_slack_ns: 0.015026, recorded as -0.007606 (within 0.0189)
    SIGNOFF FAIL keokuk_fg (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

``record`` failed on the same stale figure as in R3, since R4's clone held the old
``runs/signoff.csv``; hold is +15.0 ps. Five slew pins remain at SS, the worst a placement buffer's
input (``place17511/A``, 379.5 ps). Flat timing on the final views fails only ``func`` at SS, on the
broadcast and grid-load late budgets at ``u_part4`` (-24.8 and -89.1 ps); the routed-bus check
finds 1,015 breaches. R4's scan shift and the remaining own checks were still running.
