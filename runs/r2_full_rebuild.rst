=====================================================
R2 Full rebuild with the reset station at the middle
=====================================================

Run R2 is a clean ``make signoff`` of commit f47b88e in a fresh clone, with an empty ``build/``,
started at 18:21. It is the first full run with the changes made after Release 1.0: the reset
register held at the strip's middle, row-channel detours moved into the strip (a0935c1), and the
Makefile that writes each level's views once (901c18c). The run went through as written: partition
to views in 27 minutes, the top to its views by about 21:45 (6 threads), the partition's checks
beside the top's build, then the top's checks. Nothing was run by hand.

Sign-off
========

Figures from the two ``signoff run`` reports (excerpts ``runs/excerpts/r2_bank_partition_signoff.txt``
and ``r2_keokuk_fg_signoff.txt``).

================================  ==========================  ===============================
Item                              bank_partition              keokuk_fg
================================  ==========================  ===============================
verdict                           SIGNOFF PASS, 29 checks     SIGNOFF OPEN, 29 passed,
                                                              ``electrical`` open
setup WNS, func, SS               +7.8 ps, TNS 0              +11.5 ps, TNS 0 (routed, before
                                                              the ECO: +5.2 ps)
hold WNS, func, FF                +12.3 ps                    +10.7 ps (before the ECO: -7.0 ps)
data slew, SS                     0 pins over                 1 pin over: ``u_part5/bcast_data[155]``
                                                              at 330.5 ps (323.7 ps TT, 320.5 ps FF)
clock pin slew, TT                16.7 ps                     42.6 ps
port skew, clk, SS                8.5 ps                      37.7 ps of 47.15
IR drop                           0.33%                       1.78% VDD, 1.46% VSS
DRC, LVS                          0, clean                    0, clean
power, workload at TT             33.8 mW                     299.9 mW
================================  ==========================  ===============================

The partition's Liberty views, abstract and netlist are byte-identical to those of R1, and its
figures equal R1's and P05's. The top's ``electrical`` class is open, not failed, because
``signoff/pending`` holds a row for it; the top is not signed off.

ECO
===

The routed top met setup before the ECO for the first time (+5.2 ps at SS; R1 -0.9 ps). The ECO
added 246 cells (R1: 630)::

    [INFO FLW-1126] Partition clock balance: 10 buffers added, 11 taken out, 2 at the register root, 4 flavour swaps
    [INFO FLW-1161] Port registers: 380, 26 clock buffers added for early ones, 0 still early by more than 38 ps
    [INFO FLW-1173] row-channel detour moved into the strip: wire20628 {49.8 123.0 to 50.4}
    [INFO FLW-1170] South-row hops over 290.0 ps at SS: 93 given repeaters at their M7 run (86 buffers added, 72 drivers moved); 11 misses left
    [INFO FLW-1103] ECO cells: 246 added, 8 removed, 18 resized, 0 flavour swaps, 75 moved
    [INFO FLW-1111] ECO done in 56.2 min: 246 cells added, 18 resized, 0 router violations

The one slew miss is a hop from the strip to a south-row partition: a BUFx16f repair buffer
(``wire28349``) at (153.1, 256.8) um drives 32.9 fF of wire to ``u_part5/bcast_data[155]`` at
(150.3, 5.1) um, about 250 um away, with no repeater between. The ECO's extraction put it under
the script's 290 ps target, and sign-off's at 330.5 ps.

Own checks
==========

=====================  ======  ======================================================================
Check                  Result  Figures
=====================  ======  ======================================================================
flat timing            FAIL    setup -9.5 ps at SS, ``u_charge_scale/force_data[54]`` to the
                               ``force_data[54]`` port; hold -5.0 ps at SS and -4.7 ps at FF on
                               ``u_part1/psum_data[50]``; ``u_part4/load_data[253]`` 18.3 ps past its
                               629 ps budget; in shift the ``u_part7`` scan input 148.2 ps past
                               2,500 ps
routed buses           FAIL    1,510 breaches (broadcast 1,111, partial force 392, grid load 7)
scan shift             PASS    39 chains, 16,170 flops
SLVT                   PASS    top 19.4%, partition 21.2%
floorplan              PASS    utilization 77.5%, partitions fixed, keep-outs as planned
wire density           PASS
=====================  ======  ======================================================================

The partition's own checks (scan shift, SLVT, floorplan, wire density) passed as well. Against R1,
every miss of flat timing is smaller or gone, and one is new:

- ``rst_n``: 107.4 ps inside its budget at ``u_part4`` (R1: 120.3 ps past it at ``u_part7``). The
  reset station held at the middle fixed it.
- ``u_part4/load_valid``: no longer the worst grid-load port (R1: 76.2 ps past). The worst is now
  ``u_part4/load_data[253]``, 18.3 ps past.
- ``bcast_valid`` early: 42.1 ps over the 20 ps early budget (R1: 0.8 ps short).
- Partial-force hold: -5.0 ps (R1: -9.3 ps). The top's fast view gives the partition's outputs a
  clock-to-output arc about 13 ps slower than flat timing finds (R1, ``u_part1/psum_data[56]``:
  156.8 ps in the view, 143.5 ps flat), so the top's own hold repair stops short.
- The shift-mode scan input to ``u_part7`` is still 148.2 ps late (R1: 160.6 ps). It crosses the
  die from the west edge through placement buffers, two of them BUFx3 driving long wires.
- New: setup -9.5 ps at SS on ``force_data[54]``, through two placement buffers (BUFx2 and BUFx3,
  91.3 and 100.3 ps) in ``u_charge_scale``. The port's output delay is taken from the register
  whose clock lies nearest the mean. Sign-off of the top picks it among the top's registers and
  finds the port met; flat timing picks it among the registers of both levels, here one in
  ``u_part3`` clocked at 600.9 ps at SS.

The partitions' mean clock arrivals at SS lie within 19.0 ps of each other (550.8 to 569.8 ps),
against 587.8 ps at the top's registers. At FF they span 343.0 to 364.2 ps, top 353.5 ps. Flat bus
slacks, setup at SS and hold at FF, in func: broadcast +142.7 and +106.1 ps, partial force +396.1
and -4.7 ps, grid load +84.8 and +130.8 ps (excerpts ``r2_flat.txt``, ``r2_bus_plan.txt``).

Routed buses
============

The check found 1,510 breaches (R1: 1,569); every station is in its place. An analysis of R1's
breaches with the same script found that 1,561 of its 1,568 wire and via breaches come from one
cause: hops to or from the south-row partitions that run down the column channels or margins
(on M7, and on M3 and M5 where the global router's capacity there is cut to 0.1) instead of on M7
over the north partition. 2,120 bus nets cross the north row; 388 of them took a channel or margin
and carry 1,463 breaches, three nets that zigzag between M5 and M7 alone 375. The M7 corridor is not
full (about 24% of its tracks used over each north partition), and the detours are already in the
global router's guides, so the routing is at fault, not the plan. Repair and the ECO then put
their buffers where the detours run. Only 15 breaches were on the buses' original wires. The
count is per shape, not per net: R1's breaches lay on 449 nets. R2's were not analysed again.

Trials of the ECO
=================

Two changes to the ECO were tried on R1's routed top before the ECO (``base/5_route.odb``) while R2
ran. Neither is in the flow.

1. Hold buffers ahead of every top register fed from a partition output, until the fast view gave
   it the ECO's hold margin plus 20 ps, and every buffer below BUFx6f on a net over 60 um whose
   slowest load saw more than 200 ps at SS sized to BUFx6f (to BUFx12f above 120 um). The ECO
   added 837 cells (461 of them such hold buffers), resized 322 and rerouted 2,063 nets. Detailed
   routing stopped at 531 violations for 60 iterations, all in the strip between y = 240 and
   280 um, 151 of the 926 shapes named being on the new hold buffers' nets. The ECO ended with
   FLW-1109.
2. The sizing alone. It routed clean in 63.6 min (6 threads), but setup fell to -15.0 ps at SS
   and ``signoff run --only levels,slack,clocks,electrical`` found 65 slew pins over at SS (worst
   ``u_part1/bcast_data[40]`` at 465.2 ps), 42 at TT and 32 at FF. A larger buffer loads the stage
   ahead of it with its larger input pin, and that stage had already passed repair.

Both trials show that the strip has no room for a few hundred more cells at the column stations,
and that a driver is sized up only with the stage ahead of it repaired again.

What stays open
===============

R2 is not signed off: the top has one slew pin over, and flat timing and the routed-bus check fail.
Each stands in ``signoff/pending``. The top's picture is ``runs/pictures/keokuk_fg_routed_r2.png``.

Second slew pass
================

After R2, ``flow/common/eco.tcl`` ran once more on R2's finished top (variant ``r2slew``, 8 threads)
with ``south_hop_slew.tcl`` alone ahead of repair and a target of 310 ps. It gave the one slow hop
(net28348, 330.5 ps) a repeater at the middle of its M3 run (149.3, 179.4 um), added 54 cells in
all and routed clean in 37.2 min. ``signoff run --only levels,slack,clocks,electrical -D
variant=r2slew`` then gave setup +11.2 ps at SS, hold +13.7 ps at FF, clocks passing and no slew
pin over at any corner; ``electrical`` failed only because the pending row for it had nothing left
under it. The Makefile now runs this pass as the stage ``eco_slew``, whose result is the variant that
the views and ``signoff`` read. Neither the stage from ``make`` nor a whole ``signoff run``, flat
timing or views have been run on it yet.
