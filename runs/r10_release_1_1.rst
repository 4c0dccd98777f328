=========================================
R10 Release 1.1: make signoff from empty
=========================================

Run R10 is ``make signoff`` of commit 55ef561 in a fresh clone with an empty ``build/``, started
at 03:53 on an otherwise idle machine, at the 12 threads that commit 661c012 set for both levels
and every ECO pass. It ran to its end without a restart or a step by hand, in 4 hours 32 minutes (03:53 to 08:25). Release 1.1
is the commit that records it; its design, flow, constraint and check files are those of 55ef561.

Timeline
========

The table below gives each step's end, from the flow's logs.

======================================  =====  ==============================================
Step                                    End    Note
======================================  =====  ==============================================
partition, RTL to views                 04:17  synthesis 03:53, detailed route about 04:09
partition checks (beside the top)       04:25  sign-off run 445 s
top synthesis to global placement       04:29
top clock tree                          04:35
top global route                        04:49
top detailed route                      05:22  2,010 s
first ECO pass (variant ``eco``)        06:06  ``eco.tcl`` 05:23 to 05:59
first slew pass (``eco_slew``)          06:41
second slew pass (``eco_slew3``)        07:12
corridor stage (``eco_corridor``)       07:43  ``eco.tcl`` 24.2 min
flavour stage (``eco_flavour``)         07:49
top views                               07:53
top sign-off run and own checks         08:25
======================================  =====  ==============================================

Against R9, which ran beside other work, the top reached detailed routing in 32 minutes instead
of 48, and routed in 2,010 s instead of 3,628 s.

Databases
=========

Every database of the top came out the same as in the runs that last built it: R6 at 6 threads
for the stages up to the second slew pass (R8 reused them), and R8 at 8 threads for the corridor
and flavour stages. The table gives the first 20 hex digits of each database's sha1.

================================  ======================  ================
Database                          sha1 in R10             Same in
================================  ======================  ================
``base/5_2_route.odb``            6306860f0b117837e85d    R6, R8 (R6's)
``eco/6_final.odb``               12f2b56f28c2578a287a    R6, R8 (R6's)
``eco_slew/6_final.odb``          21e1e060983440c89261    R6, R8 (R6's)
``eco_slew3/6_final.odb``         bc2f5bd52d218608f564    R6, R8 (R6's)
``eco_corridor/6_final.odb``      2515fee7fd1490287ea0    R8
``eco_flavour/6_final.odb``       2515fee7fd1490287ea0    R8
================================  ======================  ================

The figures below equal R8's, and R8's record (``runs/r8_corridor_clock_trim.rst``)
holds the analysis of each stage.

Sign-off
========

The figures are those of the two ``signoff run`` reports (excerpts
``runs/excerpts/r10_bank_partition_signoff.txt`` and ``r10_keokuk_fg_signoff.txt``).

================================  ==========================  ===============================
Item                              bank_partition              keokuk_fg
================================  ==========================  ===============================
verdict                           SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
setup WNS, func, SS               +7.8 ps, TNS 0              +12.3 ps, TNS 0
hold WNS, func, FF                +12.3 ps                    +14.9 ps
data slew, SS                     0 pins over                 0 pins over
clock pin slew, TT                16.7 ps                     51.4 ps
port skew, clk                    8.5 ps                      34.2 ps of 47.2
IR drop                           0.33% VDD                   1.78% VDD, 1.46% VSS
DRC, LVS                          0, clean                    0, clean
power, workload at TT             33.8 mW                     299.8 mW
================================  ==========================  ===============================

Own checks
==========

=====================  ======  ======================================================================
Check                  Result  Figures
=====================  ======  ======================================================================
flat timing            PASS    both modes at SS and FF, every port budget met; func setup +7.8 ps (SS),
                               hold +28.1 ps (SS) and +12.8 ps (FF); clock window at SS 18.3 ps
                               (593.2 to 611.5 ps) against 20 ps; at FF 34.5 ps, not judged
routed buses           FAIL    29 breaches (broadcast 19, grid load 10) on 16 nets, every station
                               in its place; bus slacks, setup at SS / hold at FF: broadcast +155.0
                               / +40.9 ps, partial force +400.3 / +15.8 ps, grid load +110.2 / +53.8
scan shift             PASS    39 chains, 16,170 flops at the top; 4 chains at the partition
SLVT                   PASS    top 19.5%, partition 21.2% of logic cells
floorplan              PASS    both levels
wire density           PASS    both levels; top peak 1.30 at (224.64, 237.60) um
=====================  ======  ======================================================================

Not run
=======

``make signoff`` ended with exit status 2, because the routed-bus check failed; every other step
passed. ``signoff run --release`` was not run on either level, since the routed-bus check fails. The fix of
weakness W1 in the register ring, committed after this release, has not been through layout.

Bus plan: the offending hops on R8's database
=============================================

The 29 breaches of R10 are R8's, on the same database. A reading of R8's final top
(``eco_flavour/6_final.odb``) after R8's record gives where these hops run. Each of the five
looked at starts at its last repeater in the strip, 2.4 um above the strip's south edge, and ends
in the row channel below at nearly the same x, yet comes down M7 16 to 35 um further west, over
the east end of ``u_part0``, just west of column channel 1 (x = 141.1 to 150.9 um), whose M3, M5
and M7 the flow closes:

==============================  =================  =================  ==========
Net                             Driver x (um)      Load x (um)        M7 x (um)
==============================  =================  =================  ==========
``south_hop_in_489_net21837``   172.0              172.4 (pin)        140.1
``south_hop_in_536_net21884``   170.3              171.0 (pin)        139.6
``south_hop_in_588_net21936``   161.0              161.2 (repeater)   140.2
``south_hop_in_605_net21953``   157.6              157.8 (repeater)   137.4
``south_hop_in_716_net22064``   156.3              156.6 (repeater)   137.8
==============================  =================  =================  ==========

M7 over ``u_part1`` is not full where these hops would go straight down. At y = 180 um it holds
16 to 19 wires in each 4 um between x = 152 and 256 um, where 62 tracks fit (pitch 64 nm), and the
global router's guides there use 1 to 5 tracks of a 0.57 um gcell.

A probe of the global route on R8's third slew pass (``eco_slew3/6_final.odb``, the corridor
stage's input) ran ``flow/common/eco.tcl`` with the corridor stage's closure, a hook that raised
the last repeater of each of the 11 offending hops by 22 um in the strip (to y = 262.3 or 262.8
um), and a stop with ``write_guides`` ahead of detailed routing, at 3 threads. Its log and guides
show two things:

* The incremental global route restores a net's old guides when they still cover its pins. Only
  nets with a moved pin were routed afresh (each named in a GRT-0304 warning). In R8's corridor
  stage no pin moved and the log has no GRT-0304, so the 17 nets were never routed again by the
  global router, and the detailed router followed their old guides. The closure of the column
  channels could not bind there, whatever its extent.
* Routed afresh, 5 of the 11 hops came straight down their own column: ``south_hop_in_489`` now
  takes M7 at x = 172.1 um, above its pin. The other 6 still came down on M7 just west of a column
  channel and crossed it in the row channel, to ends 6 to 23 um east of it. At column channel 1,
  M4 guides in the row channel's gcells number 9 to 14 a gcell from x = 158 to 190 um, against
  2 to 4 west of the channel.

Neither the lift nor a fresh route was taken to detailed routing. The trial's scripts were not
committed. The next attempt that these figures support is a full global route, not an
incremental one, with the crossings closed as in R7 and the last repeaters placed higher in the
strip. R7 left two hops without a way (GRT-0116) with the repeaters at the strip's edge.
