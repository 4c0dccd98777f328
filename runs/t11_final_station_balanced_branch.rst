=====================================================================
T11 Final station, south-row repeaters and a balanced partition clock
=====================================================================

Run T09 closed setup only with useful skew on the final adder, left 68 slew misses on the hops to
the south row, spread the partitions' mean clock arrivals over 105 ps and left 28 grid pin
registers away from their pins. This run rebuilt the top from synthesis with the fixes below (ORFS,
6 threads, base variant, then the ECO of ``make -C flow/keokuk_fg eco``), on the partition views
of run P04.

==================================  ====================================================================
Change                              Commit
==================================  ====================================================================
final station split in two stages   1f15dad: pair sums registered at the middle, added at the next
                                    edge, latency 22 cycles (design review section 2)
grid pin register station           3638d8b: each pin register held below its pin in the top 8 rows
south-row hop repeaters             3638d8b: a BUFx6f above every south-row input pin in the strip,
                                    one beside every output pin in the row channel (1,736 and 420)
repeated partition clock trunk      3638d8b: a BUFx12 every 48 um on the runs from the root to the
                                    halves and from the halves to the columns (10 repeaters)
partition balance on routed wires   3638d8b, 98c9bd7: buffers ahead of each clk pin added or taken
                                    out on the extracted wires, the register root held back when a
                                    partition stays late, flavours of the last two buffers
scan input bound in the ECO         edb934c: 520 ps from the scan_in ports to the partition pins,
                                    wrongly formed and taken out again in de3f3bc (see below)
==================================  ====================================================================

Flow figures
============

From the flow's own logs (setup WNS at SS, hold WNS at FF, ps):

=========================  ===============  ===============
Stage                      T09              T11
=========================  ===============  ===============
after the tree, repaired   +15.7 / +14.7    +16.3 / -23.2
global route               -24.6 / +15.0    +13.7 / +15.0
routed, before the ECO     -60.44 / --      -0.9 / -30.3
after the ECO, sign-off     +2.05 / +3.78    +10.9 / -7.6
=========================  ===============  ===============

Synthesis gave 31,220 cells (30,267 in T09; the final station adds 200 registers). Global route
had no overflow (M7 usage 19.2%), and its slew repair found 395 nets and inserted 483 buffers
(T09: 683 and 978). Detailed routing took 61.5 minutes and ended with no violation.

The hold miss after the tree and before the ECO lies on input ports (``rst_n`` and the top's own
``scan_in`` chains at the west edge), whose capture registers are clocked 55 to 95 ps after the
ports' reference at FF. Repair after global route met it (+15.0 ps); the routed database missed it
again by 30.3 ps at FF before the ECO.

Partition clock
===============

With the trunk repeated, the tree built the four north partitions within 3.3 ps of each other and
the four south ones within 3.3 ps, 66 ps apart (the wire over the north row), and the balance after
the tree brought them to -3.1 to +18.6 ps of the top's registers at SS. Routed, the branch's west
half came out 40 to 60 ps slower than its east half: the partitions' registers stood at +28.8 to
+93.0 ps at SS. The ECO took out 14 balance buffers, held the top's registers back by 2 buffers at
their root, added 9 ahead of the early pins and swapped 4 flavours (figures from the ECO's log):

==========  ===========  ==============
Partition   Routed (SS)  After the ECO
==========  ===========  ==============
u_part0     +85.6        -15.0
u_part1     +93.0        -17.1
u_part2     +54.4        -0.4
u_part3     +52.8        -1.1
u_part4     +91.3        -3.0
u_part5     +86.7        -6.1
u_part6     +35.0        -9.2
u_part7     +28.8        -0.4
==========  ===========  ==============

These offsets rest on the partition view's insertion delay (177.4 ps at SS). Flat timing of the
result, which follows each partition's own clock tree, gives the partitions' mean arrivals within
18.1 ps of each other at SS (569.4 to 587.5 ps, T09: 491.6 to 597.0 ps) and 27.3 ps at FF, and
puts them 17.6 to 35.7 ps before the top's registers (605.1 ps) at SS.

Final station
=============

Before the ECO, setup missed by 0.9 ps on two pair-sum registers (``u_reduction/pair_sum[78]`` and
``[93]``), which the ECO took up with one clock buffer each. The final adder, which missed by
60.4 ps in T09, no longer appears among the worst paths: the hop and the carry chain each have a
cycle of their own.

A wrongly formed bound
======================

The ECO was run with the scan input bound of commit edb934c. The ports' input delay counts from a
register's clock pin, so the arrival at the partition pins carried about 600 ps of clock latency,
and ``-ignore_clock_latency`` does not remove it. Repair saw -601.8 ps on 32 ``scan_in`` paths,
upsized 287 cells and swapped 204 flavours on them, and could not meet the bound::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-1101] After ECO, slow: setup WNS -612.7 ps, TNS -10960.3 ps, hold WNS -2.3 ps

The bound was taken out again (de3f3bc). The ECO's own report and the final report of the variant
carry it, so their setup figures are not the design's; sign-off reads the constraints of
``constraints/`` and is not affected. In flat timing of shift mode the scan input to ``u_part7``
arrives 2,533.2 ps after its clock, 33.2 ps past its 2,500 ps budget (T09: 157.6 ps).

Sign-off
========

A whole ``signoff run signoff/keokuk_fg.toml -j 6 --record`` on the result of the first ECO pass
(37 minutes, most of it the DRC deck) ended::

    SIGNOFF FAIL keokuk_fg (not signed off): 25 passed; failed: slack, levels; open: clocks, electrical

``levels`` failed because the partition's sign-off report predated the change of
``rtl/fg_pkg.sv``. The partition was rebuilt from the current RTL in a separate build folder (37
minutes, 8 threads): its netlist, abstract, Liberty views and scan chains came out identical to
those of run P04, byte for byte. Its whole sign-off was run again at commit de3f3bc (run P05) and
gives SIGNOFF PASS with 29 checks (excerpt ``runs/excerpts/p05_bank_partition_signoff.txt``).

On the same database, ``signoff run --only levels,slack,clocks,electrical`` then gave ``levels``
PASS and the other three OPEN under their rows in ``signoff/pending`` (excerpt
``runs/excerpts/t11_keokuk_fg_recheck.txt``), so a whole run would now end SIGNOFF OPEN; no whole
run was made after the rows were written.

The top's figures of that run, from its report (excerpt
``runs/excerpts/t11_keokuk_fg_signoff_pass1.txt``), against T09:

===========================  ===========================  ============================
Item                         T09                          T11, first ECO pass
===========================  ===========================  ============================
setup WNS at SS              +2.05 ps                     +10.9 ps
hold WNS (SS / FF)           +3.78 ps                     -2.3 ps / -7.6 ps (13 paths)
slew pins over (SS/TT/FF)    68 / 47 / 39, worst 560 ps   49 / 32 / 22, worst 406 ps
port skew                    47.8 ps, 3 of 476 over       50.3 ps, 73 of 476 over
DRC, LVS                     0 (343 of 1,711), clean      0 (343 of 1,711), clean
IR drop                      1.77% VDD, 1.46% VSS         1.78% VDD, 1.46% VSS
power                        298.5 mW                     299.9 mW
synthesized cells            30,267                       31,220
===========================  ===========================  ============================

The hold misses run from ``u_part1/psum_data`` to the column 1 station, whose leaf the top's tree
clocks 87 ps after the registers' mean (692.4 ps against 605.1 ps at SS in flat timing), while the
partition's output path is about 140 ps long. The ECO repaired them to +5 ps on its estimate, and
routing its buffers took 12.6 ps more. The port skew misses are the grid pin registers, which now
stand below their pins near the clock root and are clocked up to 50.3 ps early.

Flat timing and own checks
==========================

Flat timing across both levels (``make flat``, both modes, SS and FF) on the same result:

=========================  =====================  =====================
Item                       T09 (func)             T11
=========================  =====================  =====================
worst setup at SS          -2.5 ps                +7.8 ps
worst hold                 +3.8 ps                -30.3 ps SS, -22.6 ps FF
partitions' mean clock     491.6 to 597.0 ps      569.4 to 587.5 ps
broadcast, late / early    -1.3 / +11.3 ps        -16.9 / +36.2 ps (SS)
grid load, late / early    -18.2 / +14.4 ps       -77.0 / +45.8 ps (SS)
rst_n, late                -67.6 ps               -104.9 ps
scan_in, shift SS late     -157.6 ps              -33.2 ps
=========================  =====================  =====================

The late misses follow from the partitions standing 17.6 to 35.7 ps before the top's registers:
data launched at the top's mean arrives that much later after the partition's own. The grid-load
miss is one pin, ``u_part4/load_valid``, and the reset miss is the ``rst_n`` net to all eight
partitions from one register.

The project's own checks on the same result: scan shift PASS (39 chains, 16,170 flops); SLVT PASS
(19.9%); floorplan and channel check PASS; wire density PASS (peak 1.24, 99th percentile 0.90,
with the filter of commit cda6f10); routed-bus check FAIL with 1,242 breaches (T09: 2,810) once its
pin register station follows the grid pins (section 7.1 of the specification). Of those, 916 lie
on the broadcast: 442 wires off their corridors (M3 and M5 down the column channels), 326 east-west
wires in the row channel outside the column spans and 148 east-west wires just below the strip's
edge. The bus report (``scripts/bus_slew.tcl``) gives 49 bus pins over the slew limit, all on hops
to or from the south row.

Second ECO pass
===============

A second pass of ``flow/common/eco.tcl`` was started on the result of the first (variant ``eco2``),
with ``flow/keokuk_fg/port_skew.tcl`` as its only edit ahead of repair and a hold margin of 15 ps.
On the extracted wires it found 380 port registers, put 12 clock buffers ahead of the early ones
(none left more than 38 ps early), and repair inserted 491 hold buffers for 387 endpoints::

    [INFO FLW-1101] Before ECO, slow: setup WNS 10.9 ps, TNS 0.0 ps, hold WNS -2.3 ps, TNS -3.9 ps
    [INFO FLW-1161] Port registers: 380, 12 clock buffers added for early ones, 0 still early by more than 38 ps
    [INFO RSZ-0032] Inserted 491 hold buffers.

Detailed routing then stopped at a pin without an access point::

    [ERROR DRT-1231] Pin u_reduction/column_partial\[17\]$_DFF_P_/SE does not have access point
    [ERROR FLW-1106] Detailed routing stopped at pins without access. Run again with ECO_REROUTE_NETS="net20304"

It was started again with that net named. Both edits are now part of the one ECO pass of the
flow: ``eco_setup.tcl`` sources ``port_skew.tcl``, and the ECO's hold margin is 15 ps.

Its result (variant ``eco2``) was judged by ``signoff run signoff/keokuk_fg.toml --only
levels,slack,clocks,electrical -D variant=eco2`` (excerpt
``runs/excerpts/t11_keokuk_fg_signoff_pass2.txt``):

==========================  =============================  =============================
Item                        first pass                     second pass
==========================  =============================  =============================
setup, func, SS             +10.9 ps                       +9.7 ps
hold, func, FF              -7.6 ps (13 paths)             +8.0 ps
port skew, clk, SS          50.3 ps, 73 of 476 over        45.2 ps of 47.15, none over
clock pin slew, TT          pass                           21 of 3,722 pins over, 61.2 ps
data slew, SS               49 pins over, worst 406 ps     47 pins over, worst 406 ps
==========================  =============================  =============================

Slack passes, and sign-off asked for the pending row on it to be taken out. Port skew passes, but
the twelve clock buffers of ``port_skew.tcl`` each took every early register of a leaf, and the
largest groups left 21 clock pins 1.2 ps over the 60 ps limit at TT. ``port_skew.tcl`` now gives
a buffer at most six neighbouring registers.

Slew what-if
------------

On the second pass's database and sign-off parasitics at SS, every driver of the 47 slew misses
was replaced in OpenSTA by a larger buffer (``/work``-local script, not kept): the worst pin went
from 406.4 ps to 376.8 ps (BUFx12f), 369.8 ps (BUFx16f) and 364.0 ps (BUFx24), with all 47 still
over. The wire's own resistance, not the driver, sets these slews. The worst net,
``u_part7/bcast_data[39]``, had its hop buffer in the strip at x = 467.3 um above its pin
(x = 466.8 um), but its route ran 28 um west and 18 um north through the strip on M2 to M5, took
M7 down over the north row at x = 438.7 um and ran 25 um east on M6 in the row channel to the pin.
``flow/keokuk_fg/south_hop_slew.tcl``, sourced by the ECO's setup, therefore puts a BUFx6f at each
end of the M7 run, at the x where the router took M7, and moves the hop buffer there when it
drives nothing else. On the second pass's database it selects 107 nets over 290 ps at SS on the
ECO's extracted wires: 79 get repeaters at their M7 run, 17 with one load and no long M7 run get
one at the middle of their longest M2 to M6 run (the die margins and the middle column channel),
two buffer drivers are sized to BUFx6f, and nine (292 to 314 ps, none over 320 ps at sign-off)
are left.

Third ECO pass
==============

A third pass (variant ``eco3``) ran ``flow/common/eco.tcl`` on the second pass's result with
``south_hop_slew.tcl`` as its only edit ahead of repair, 4 threads. A first start failed at once:
the script's settings were read inside the flow's hook procedure, where they are local, so they
are now global. The ECO had also locked every cell with an unchanged footprint before detailed
placement, moved ones included, so the 80 moved hop buffers would have stayed where they were put;
it now locks only cells that kept their place. From its log::

    [INFO FLW-1170] South-row hops over 290.0 ps at SS: 98 given repeaters at their M7 run (96 buffers added, 79 drivers moved); 9 misses left
    [INFO FLW-1103] ECO cells: 160 added, 0 removed, 3 resized, 0 flavour swaps, 80 moved
    [INFO FLW-1108] Router violations after ECO: 0
    [INFO FLW-1101] After ECO, slow: setup WNS 11.5 ps, TNS 0.0 ps, hold WNS 32.5 ps, TNS 0.0 ps
    [INFO FLW-1101] After ECO, fast: setup WNS 181.5 ps, TNS 0.0 ps, hold WNS 11.8 ps, TNS 0.0 ps

Detailed routing took 2,975 violations at its first iteration down to none. Sign-off on the result
(``--only levels,slack,clocks,electrical -D variant=eco3``, excerpt
``runs/excerpts/t11_keokuk_fg_signoff_pass3.txt``):

==========================  =============================  =============================
Item                        second pass                    third pass
==========================  =============================  =============================
setup, func, SS             +9.7 ps                        +11.5 ps
hold, func, FF              +8.0 ps                        +15.0 ps
port skew, clk, SS          45.2 ps of 47.15               45.1 ps of 47.15
clock pin slew, TT          21 pins over, 61.2 ps          21 pins over, 61.2 ps
data slew, SS               47 pins over, worst 406 ps     1 pin over, 341.6 ps
==========================  =============================  =============================

The one pin left, ``place20005/A``, is fed by a BUFx16f repair buffer in the row channel at
x = 143.9 um, whose wire runs up the column channel to the strip. It was under 290 ps on the
second pass's wires and was routed again in this pass. The clock-pin slew is that of the second
pass's port-skew buffers, which this pass did not touch; the grouping by six is in the flow's one
ECO pass and was not run here.

Flat timing of the third pass (``scripts/flat_timing.sh`` on its views, ``build/flat_eco3``) fails
in all four sessions. The repeaters took the broadcast's late margin from -16.9 to +33.4 ps and
the partial-force hold from -30.3 to +15.4 ps, but the reset got worse and broadcast hold at FF
fell just short:

=====================================  ===================  ===================
Item, func                             first pass           third pass
=====================================  ===================  ===================
worst setup, SS                        +7.8 ps              -17.1 ps (reset)
worst hold, SS                         -30.3 ps             +15.4 ps
worst hold, FF                         -22.6 ps             +0.5 ps
broadcast late margin, SS              -16.9 ps             +33.4 ps
grid load late margin, SS              -77.0 ps             -76.1 ps
reset late margin, SS                  -104.9 ps            -129.7 ps
broadcast early margin, FF             --                   -1.2 ps (u_part2/bcast_valid)
scan input late margin, shift SS       -33.2 ps             -22.2 ps
=====================================  ===================  ===================

The worst setup path is ``u_reset_tree/rst_part_n`` to ``u_part7/rst_n_q``, the same wire as the
reset budget. Holding that register at the strip's middle (station ``reset``) and moving the
row-channel detour of ``u_part4/load_valid`` into the strip are in the flow since a0935c1, after
the release commit.

What stays open
===============

The top is not signed off. After the first ECO pass of this run, sign-off misses hold by 7.6 ps
on 13 paths, slew on 49 pins and port skew on 73 registers, and flat timing misses hold by 30.3 ps
at SS and the broadcast, grid-load, reset and shift scan-input budgets. The next steps follow
from the causes above:

- the top's register tree clocks the column 1 station 87 ps after the registers' mean, which sets
  up the hold misses from ``u_part1``; the tree's leaves are to be balanced, or the partitions
  aligned with the column stations rather than the top's mean;
- the partitions are to be aligned with the top's registers as flat timing measures them, which
  takes up most of the late input budgets;
- ``rst_n`` and ``u_part4/load_valid`` need repeaters or a register near the south row;
- the south-row hops need their repeater held at the column and the runs in the strip and the
  row channel kept short.

Pictures: ``runs/pictures/keokuk_fg_routed.png`` and ``keokuk_fg_routed_small.png`` are the
flow's final routing view of the first ECO pass (``final_routing.webp`` of the ``eco`` variant,
which leaves out the supply nets and so M8 and M9), scaled with ImageMagick.
