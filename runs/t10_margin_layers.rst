===============================================
T10 Trial: the margins kept off M3 and M5
===============================================

In run T09 the router took the wires to the south row that the column channels refused down the
west and east margins on M3 (``u_part4/bcast_data[47]`` at x = 33 um and ``u_part7/load_data[141]``
at x = 559 um, 123 um of M3 each, 444 and 464 ps of slew at SS). Commit 7147b48 extends the region
adjustment of ``flow/keokuk_fg/global_route_layers.tcl`` to the margin west of column 0 and east of
column 3 (x = 0 to 5.184 and 577.152 to 582.336 um, same rows).

This trial took T09's clock tree database (``4_cts.odb``) through global routing again in a
variant of its own (``t10``, ``do-5_1_grt``, 6 threads). Figures of the flow's own log:

==============================  =================  =================
Figure                          T09                T10 trial
==============================  =================  =================
slew misses found by repair     683 nets           521 nets
buffers inserted for slew       978                742
setup WNS at SS after repair    -24.6 ps           -29.0 ps
hold WNS at FF after repair     +15.0 ps           +15.0 ps
hold buffers                    691                271
overflow                        0                  0
M3 usage                        19.7%              18.7%
M7 usage                        17.6%              19.0%
==============================  =================  =================

Both worst setup paths end at ``u_reduction/sum[30]``, the final adder whose launch clock runs late
(run T09).

The trial was then detail-routed (``do-5_2_route`` to ``do-5_route``, 6 threads, 58.1 minutes, no
violation left). ``signoff run signoff/keokuk_fg.toml --only electrical,slack,clocks`` on each
routed database before any ECO (``-D stage=5_route``, with ``-D variant=base`` for T09 and
``-D variant=t10``):

==============================  =================  =================
Routed, before the ECO          T09                T10 trial
==============================  =================  =================
setup at SS                     -60.4 ps           -58.8 ps
hold at FF                      -3.5 ps            -23.9 ps
slew pins over 320 ps, SS       140                119
slew pins over, TT / FF         63 / 41            50 / 35
worst slew at SS                463.6 ps           463.7 ps
port skew                       5 of 476 over      passes
==============================  =================  =================

Both setup misses are the final adder's (``u_reduction/pair_sum[1]`` to ``u_reduction/sum[30]``),
which T09's ECO mended with useful skew. T10's hold miss is one path, ``scan_in[17]`` to
``u_part4/scan_in[1]``, of the kind that the ECO's hold repair takes. Keeping the margins clear
removed about a sixth of the slew misses; the worst, ``place18565/A``, remains at the same level,
so the margins were not the only route those wires had. T10 has had no ECO and no whole sign-off
run; the next top run takes it through both.
