=================================================
R14: the port window moves only the late end
=================================================

Run R14 is R13's build with commit a6f43f5, which changes one file, ``flow/keokuk_fg/port_window.tcl``:
the step now only swaps the leaf clock buffers of the bus at the late end of the clock window one
flavour faster, and no longer slows the early end. In R13 its six broadcast leaves one flavour
slower had taken 11.0 ps from the broadcast late budget margin (R11 +42.6 ps, R13 +31.6 ps) and
from the broadcast bus's setup slack. R14's top is the one signed off.

Steps
=====

=========================  =====  ====================================================================
Step                       Time   Note
=========================  =====  ====================================================================
copy of R13's build        07:22  ``cp -a`` of R13's ``build/`` into a new cache folder, a fresh clone
                                  of a6f43f5 linked to it
``make top_signoff``       07:22  ``input_stamps.py restore`` gave 238 files their recorded dates and
                                  found 12 changed: ``port_window.tcl`` and documents. Make reran
                                  the flavour stage alone (``route`` and every ECO stage before it
                                  up to date), then the top's views, sign-off and own checks
end                        08:06  ``make`` exit 2: the routed-bus check fails, every other check
                                  passes
=========================  =====  ====================================================================

The partition is R13's: its views and checks were not run again.

The flavour stage
=================

From the flavour stage's log::

    [INFO FLW-1241] Port window, before: 22.5 ps (603.2 to 625.7 ps at SS): broadcast 603.2, grid_load 611.6, partial_force 625.7, ...
    [INFO FLW-1242] Port window, round 1: 55 leaf buffers of the partial_force port registers one flavour faster
    [INFO FLW-1241] Port window, after round 1: 17.6 ps (603.2 to 620.9 ps at SS): broadcast 603.2, grid_load 611.4, partial_force 620.9, ...
    [INFO FLW-1242] Port window, round 2: 0 leaf buffers of the partial_force port registers one flavour faster
    [WARNING FLW-1243] Port window: 17.6 ps at SS after 55 swaps, over the 16.0 ps target
    [INFO FLW-1251] Margin, before: setup -64.8 ps at SS, hold 13.6 ps at FF, SLVT 8834 of 45048 cells (19.61%)
    [INFO FLW-1251] Margin, after round 1 (66 swaps): setup -64.8 ps at SS, hold 15.4 ps at FF, SLVT 8833 of 45048 cells (19.61%)
    [INFO FLW-1251] Margin, after 49 SLVT cells back to LVT: setup -64.8 ps at SS, hold 15.4 ps at FF, SLVT 8784 of 45048 cells (19.50%)
    [INFO FLW-1254] Margin: 67 flavour swaps, 49 SLVT cells back to LVT

The window step stops at 17.6 ps, since the partial-force leaves are SLVT after the first round and
no faster twin is left; the step's 16 ps aim is its own, under the specification's 20 ps. The
margin step's rounds 2 and 3 read as in R13 (one swap, then none, with the same -1,988.7 ps
artefact of the setup figure; ``runs/r13_margin_flavour.rst``). Its 67 swaps: 37 ``SDFHx1`` L to R
and 8 input ``BUFx2`` L to R and one ``AND5x1`` SL to L for hold, and 21 ``grid_data`` hold
buffers R to L for setup. 11 of the registers are port registers (2 broadcast, 2 grid load, 7
partial force), against 19 in R13: the scan links into the broadcast port registers no longer
need a slower launching register, since their clocks were not slowed.

Sign-off and checks
===================

Excerpts: ``runs/excerpts/r14_keokuk_fg_signoff.txt``, ``r14_flat.txt``, ``r14_bus_plan.txt``.
The partition's figures are R13's (``r13_bank_partition_signoff.txt``).

======================================  =====================  =====================  =====================
Item                                    R10 (Release 1.1)      R13                    R14
======================================  =====================  =====================  =====================
top sign-off                            SIGNOFF PASS, 30       SIGNOFF PASS, 30       SIGNOFF PASS, 30
top setup, SS                           +12.3 ps               +13.2 ps               +13.2 ps
top hold, FF                            +14.9 ps               +15.3 ps               +15.3 ps
port skew, clk, SS                      34.2 ps                31.0 ps                31.2 ps
data slew, worst                        304.0 ps               300.6 ps               300.6 ps
clock pin slew, TT                      51.4 ps                40.6 ps                40.6 ps
IR drop, top                            1.78%, 1.46%           1.78%, 1.46%           1.78%, 1.46%
SLVT share, top                         19.5%                  19.5%                  19.5%
power, workload at TT                   299.8 mW               300.2 mW               300.2 mW
flat setup, SS                          +7.8 ps                +7.8 ps                +7.8 ps
flat hold, SS and FF                    +28.1, +12.8 ps        +33.3, +12.9 ps        +33.3, +12.9 ps
clock window, SS                        18.3 ps                14.0 ps                17.6 ps
broadcast late / early budget           +41.4 / +23.9 ps       +31.6 / +23.9 ps       +42.6 / +24.0 ps
grid-load late / early budget           +13.6 / +24.8 ps       +17.5 / +23.0 ps       +17.5 / +23.1 ps
``rst_n`` late / early budget           +110.9 / +59.5 ps      +106.8 / +72.1 ps      +106.8 / +72.1 ps
partial-force late / early budget       +86.4 / +10.0 ps       +100.0 / +9.3 ps       +100.0 / +9.3 ps
``scan_in`` late / early, shift         +25.4 / +23.9 ps       +34.1 / +17.7 ps       +34.6 / +17.3 ps
``scan_out`` late / early, shift        +2,232.7 / +20.6 ps    +2,247.6 / +19.9 ps    +2,247.6 / +19.9 ps
broadcast bus, setup / hold             +155.0 / +40.9 ps      +147.2 / +47.4 ps      +158.2 / +44.8 ps
partial-force bus, setup / hold         +400.3 / +15.8 ps      +385.0 / +16.4 ps      +385.0 / +16.4 ps
grid-load bus, setup / hold             +110.2 / +53.8 ps      +113.1 / +48.4 ps      +113.1 / +48.4 ps
routed-bus breaches                     29                     23                     23
======================================  =====================  =====================  =====================

Budget margins are late at SS and early at FF; bus slacks are setup at SS and hold at FF, in
``func``. R10's budget and bus figures are R8's, whose databases R10 repeated (Integration Notes,
section 8; Keokuk-FG Specification, section 7).

Against R13, the broadcast late margin and the broadcast bus's setup slack are back over R10's,
and the clock window is 17.6 ps, under R10's 18.3 ps. Against R10, seven figures are still
smaller, each met: the early margins of partial force (+9.3 ps), grid load (+23.1 ps), ``scan_in``
in ``shift`` (+17.3 ps) and ``scan_out`` in ``shift`` (+19.9 ps), the ``rst_n`` late margin
(+106.8 ps), the partial-force bus's setup slack (+385.0 ps) and the grid-load bus's hold slack
(+48.4 ps). Run R11, the top before the flavour stage, gave each of them within 0.5 ps of R14
except ``rst_n`` late (+99.7 ps) and the partial-force bus's setup slack (+389.8 ps, which the 55
faster partial-force leaves take 4.8 ps from). So they come from building the top again after the
W1 change, and the top's ECO stages hold the budgets with a margin of 5 ps, not at R10's figures. The
partial-force early margin is explained in ``runs/r13_margin_flavour.rst``.

Own checks: flat timing PASS (both modes, SS and FF), routed-bus check FAIL (23 breaches on 14 nets,
the same wiring as R12 and R13), scan shift PASS (39 chains, 16,171 flops, 5 synchronizers with 10
plain stages), SLVT PASS (19.5%), floorplan and wire density PASS.

``signoff run --release`` was not run, since the routed-bus check fails.
