=========================================================
T10 Trial: the margins kept off M3 and M5 at global route
=========================================================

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
(run T09). The trial has not been detail-routed; the next top run takes it from global route
through routing, the ECO and sign-off.
