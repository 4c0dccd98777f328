===================================================================
T07 Trial: wires to the south row kept off the column channels' M3
===================================================================

In run T06 the slew misses that the ECO could not mend were long wires from the strip to the
south-row partitions, routed down the column channels on M3 (``u_part7/bcast_data[91]``: a 127 um
M3 wire, 6.7 kOhm extracted, 460 ps of slew at SS), where the bus plan has them on M7 over the
north row and no row between the strip and the row channel can take a repeater.

This trial took the clock tree database of T06 (``4_cts.odb``) through global routing again in a
variant of its own (``gr7``) with one change, a hook that sources the flow's
``global_route_layers.tcl`` and then sets a global-routing region adjustment of 0.9 on M3 and M5
over each of the three column channels between the rows' outer edges (x = 141.696, 286.848 and
432.0 um, each 8.64 um wide, y = 117.45 to 237.87 um). The hook lies outside the repository; the
change is not in the flow.

Figures from the flow's own log at global route (setup WNS at SS, hold WNS at FF, after repair):

==============================  =================  =================
Figure                          T06 base           T07 trial
==============================  =================  =================
slew misses found by repair     854 nets           444 nets
buffers inserted for slew       1,306              618
setup WNS at SS                 -22.0 ps           +7.3 ps
hold WNS at FF                  +15.0 ps           +15.0 ps
overflow                        0                  0
M3 usage                        288,325 (18.5%)    224,466 (15.4%)
M5 usage                        141,759 (12.4%)    93,654 (8.7%)
M7 usage                        319,130 (14.4%)    412,051 (18.6%)
==============================  =================  =================

The vertical wires moved from M3 and M5 to M7, with no overflow, and the trial met setup at global
route where T06 missed it by 22 ps.

A detailed route of the trial was started at 4 threads and stopped at this landing after its first
passes, so the trial has no routed or signed-off figure. The next step is to put the region
adjustment into ``flow/keokuk_fg/global_route_layers.tcl`` and rebuild the top from its clock tree
through routing, the ECO and sign-off.
