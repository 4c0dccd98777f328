==================================================
R3 Full rebuild with the second slew pass
==================================================

Run R3 is a clean ``make signoff`` of commit 5fa6356 in a fresh clone, with an empty ``build/`` on
a new machine, started at 02:50. It is the first run of the stage ``eco_slew`` from ``make``. The
partition reached its views in 30 minutes, the top its routed database at 04:53 (6 threads), the
first ECO pass ended at 05:55 and the second at 06:40. The run went through as written, with one
change made by hand before the top's checks began: the row for the top's ``electrical`` class was
taken out of ``signoff/pending``, since the second slew pass of R2's top had left nothing under it
and a row with nothing under it fails its class. The top's checks ended at 07:43.

Sign-off
========

============================  =========================  =========================================
Item                          bank_partition             keokuk_fg
============================  =========================  =========================================
verdict                       SIGNOFF PASS, 29 checks    SIGNOFF FAIL: 29 passed, ``record``
                                                         failed (see below)
setup WNS, func, SS           +7.8 ps, TNS 0             +11.2 ps, TNS 0 (+5.2 ps routed before
                                                         the ECO)
hold WNS, FF                  +12.3 ps                   +13.7 ps (-7.0 ps before the ECO)
data slew                     0 pins over                0 pins over at every corner
clock pin slew, TT            16.7 ps                    42.6 ps
port skew, clk, SS            8.5 ps                     38.3 ps of 47.15
IR drop                       0.33%                      1.78% VDD, 1.46% VSS
DRC, LVS                      0, clean                   0, clean
power, workload at TT         33.8 mW                    300.0 mW
============================  =========================  =========================================

``record`` compares the run's main figures with ``runs/signoff.csv``, within 2% of the period
(18.9 ps) for a slack. The file still held run T11's hold slack (-7.6 ps); the second slew pass
moved it to +13.7 ps, 21.3 ps away::

    FAIL  record       19 of 20 items passed, 0 s
            fail hold_slack_ns: 0.013687, recorded as -0.007606 (within 0.0189)
    SIGNOFF FAIL keokuk_fg (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

``signoff run --only slack --record`` on the same build wrote the new setup and hold figures
(+11.2 and +13.7 ps) to ``runs/signoff.csv``, and a whole ``signoff run`` of the top on the same
build followed with that file; its verdict is given under "Sign-off with the new record" below.

The partition's figures equal those of R2 and P05. The top's first ECO pass gave the same figures
as R2's (setup +11.5 ps, hold +10.7 ps, 246 cells), and the second pass the same as the pass tried
on R2's top (54 cells, one hop repeater, setup +11.2 ps)::

    [INFO FLW-1170] South-row hops over 310 ps at SS: 1 given repeaters at their M7 run (1 buffers added, 0 drivers moved); 1 misses left
    [INFO FLW-1103] ECO cells: 54 added, 0 removed, 0 resized, 0 flavour swaps, 0 moved
    [INFO FLW-1101] After ECO, slow: setup WNS 11.2 ps, TNS 0.0 ps, hold WNS 22.9 ps, TNS 0.0 ps
    [INFO FLW-1101] After ECO, fast: setup WNS 180.6 ps, TNS 0.0 ps, hold WNS 14.0 ps, TNS 0.0 ps
    [INFO FLW-1111] ECO done in 40.4 min: 54 cells added, 0 resized, 0 router violations

Own checks
==========

=====================  ======  ======================================================================
Check                  Result  Figures
=====================  ======  ======================================================================
flat timing            FAIL    setup -9.5 ps at SS on the ``force_data[54]`` port; partial-force hold
                               -5.0 ps at SS and -1.4 ps at FF; ``u_part4/load_data[1]`` 18.2 ps past
                               its 629 ps budget; in shift the ``u_part7`` scan input 148.7 ps past
                               2,500 ps
routed buses           FAIL    1,674 breaches (broadcast 1,275 on 298 nets, partial force 392,
                               grid load 7)
scan shift             PASS    39 chains
SLVT                   PASS    top 19.4%, partition 21.2%
floorplan              PASS    utilization 77.5%
wire density           PASS
=====================  ======  ======================================================================

The partition's own checks passed. Flat timing gives the partitions' mean clock arrivals at SS
within 19.0 ps of each other (550.9 to 569.9 ps), against 588.0 ps at the top's registers. Against
R2, the FF hold miss went from -4.7 to -1.4 ps, and the broadcast's breaches from 1,111 to 1,275;
those 164 were not analysed. Excerpts:
``runs/excerpts/r3_keokuk_fg_signoff.txt``, ``r3_flat.txt``, ``r3_bus_plan.txt``. The picture is
``runs/pictures/keokuk_fg_routed_r3.png``.

Sign-off with the new record
============================

The whole ``signoff run`` of the top on R3's build, with the renewed ``runs/signoff.csv`` and
nothing else changed, started at 07:43 and ended at 08:26 (6 cores, beside run R4)::

    PASS  drc          3 of 3 items passed, 2640 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS keokuk_fg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels of R3 are therefore signed off by the ``signoff`` command: the partition in the run
itself, the top in this second run on the same layout (excerpt
``runs/excerpts/r3_keokuk_fg_signoff_recorded.txt``). The project's own flat-timing and routed-bus
checks still fail, so the design as a whole is not signed off.
