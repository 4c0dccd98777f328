======================================================================
R8 Corridor stage and clock trim on R6's build; R9 from an empty build
======================================================================

Run R8 is ``make signoff`` of commit 7676526 in a fresh clone, started at 00:06. Its ``build/``
was a copy of run R6's, with R6's input stamps recorded again from R6's clone: R6's own record of
them had been written before its clone moved to edc3fcf, since its top checks ended on a failed
check and the recipe then skipped the record (fixed in 661c012). The partition's stages and views,
and the top's stages up to the third slew pass, were therefore R6's; the corridor stage, the
flavour stage, the top's views and every check ran. The corridor stage and the flavour stage ran
at 8 threads.

Timeline: corridor stage 00:06 to 01:01, flavour stage to 01:09, views to 01:15, the top's
sign-off run to 02:11 (3,336 s, DRC 2,800 s of it), the top's own checks to 02:24.

What changed against R6
=======================

* The partition's views are written only when their inputs change (commit bb6ef1c), so the top did
  not start again from synthesis.
* The corridor stage (variant ``eco_corridor``, commit 7676526) runs between the third slew pass and
  the flavour stage. It trims the partitions' clock arrivals at SS (``flow/keokuk_fg/clock_trim.tcl``),
  sets the port budgets for its repair again, and routes again the nets that
  ``scripts/bus_plan.py --nets-out`` finds off the plan's corridors, with M2, M4 and M6 closed to
  the global router over every column channel and margin (``flow/keokuk_fg/bus_corridors.tcl``).

Corridor stage
==============

From its log (partition clock estimate on the extracted wires, mean arrival at SS / FF in ps)::

    [INFO FLW-1211] Clock trim: broadcast port registers of the top, 159, mean 598.5 ps at SS, 356.9 ps at FF
    [INFO FLW-1211] Clock trim: grid_load port registers of the top, 276, mean 604.0 ps at SS, 360.0 ps at FF
    [INFO FLW-1211] Clock trim: partial_force port registers of the top, 800, mean 611.8 ps at SS, 364.8 ps at FF
    [INFO FLW-1213] Clock trim: partitions to lie within 595.8 to 614.5 ps at SS
    Clock trim, before: u_part0 592.3/363.3, u_part1 597.9/364.2, u_part2 606.2/362.9, u_part3 604.9/366.5,
                        u_part4 584.9/387.3, u_part5 582.4/379.5, u_part6 592.9/376.1, u_part7 591.3/375.0
    Clock trim, after:  u_part0 604.0/368.1, u_part1 612.0/367.8, u_part2 602.0/361.9, u_part3 600.3/365.3,
                        u_part4 596.5/392.0, u_part5 601.0/386.0, u_part6 595.8/377.2, u_part7 597.7/376.9
    [INFO FLW-1216] Clock trim: 12 flavour swaps
    [INFO FLW-1191] Port budgets ... late 629 ps at SS, 0 under the margin, worst u_part4/load_data[236] +16.4 ps
    [INFO FLW-1191] Port budgets ... early 20 ps at FF, 0 under the margin, worst u_part1/bcast_data[85] +22.5 ps
    [INFO FLW-1205] Corridor stage: 17 nets off the bus plan's corridors to reroute
    [INFO FLW-1103] ECO cells: 7 added, 0 removed, 14 resized, 0 flavour swaps, 1 moved
    [INFO FLW-1108] Router violations after ECO: 0
    [INFO FLW-1111] ECO done in 45.9 min: 7 cells added, 14 resized, 0 router violations

In each column the trim swapped the flavour of the column's two shared BUFx12 and of the buffers
that clock one partition alone: ``clock_partition_column0_repeater1`` from LVT to RVT, for
example, moved ``u_part0`` and ``u_part4`` together, and ``u_part0``'s own buffers then held it.
eco.tcl counted the swaps as resizes, since the twins' implant layers differ in their LEF, and
routed their nets again. The flavour stage then found no net over 318 ps (0 swaps).

An earlier form of the trim, tried on R6's final top before the commit, also inserted buffers
ahead of the clock pins. It read arrivals that STA had not brought up to date after an edit, and
reported 6 ps for a buffer that in fact took 48 ps; the committed form updates the arrivals
before each reading and swaps flavours only.

Partition
=========

``signoff run signoff/bank_partition.toml``: SIGNOFF PASS, 29 checks (R6's figures: setup +7.8 ps,
hold +12.3 ps, IR 0.33%, port skew 8.5 ps, 33.8 mW). Scan shift, SLVT, floorplan and wire density
pass.

Top
===

The run's own sign-off: SIGNOFF FAIL, 28 passed, failed ``levels`` and ``record``::

    FAIL  levels       0 of 1 items passed, 0 s
          bank_partition: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       19 of 20 items passed, 0 s
          power_mw: 29.373, recorded as 299.76 (within 6)

Cause: ORFS merges the partition's GDS again at every make, with a new date in its header. With the
views written only when their inputs change, the partition's sign-off judged the new GDS while the
top's configuration read the view copied in R6. Without a passing run of the partition on the same
GDS, the top's power counts its own cells alone (29.4 mW). Commit 9f54267 copies the GDS view at
every make. On R8's build the GDS view was copied by hand from the partition's ``6_final.gds`` and
the top's whole sign-off run again:

::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS keokuk_fg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of the top (second run): setup +12.3 ps at SS, TNS 0; hold +14.9 ps at FF; 0 slew pins
(worst ``place17511/A``, 304.0 ps at SS); clock pin slew 51.4 ps at TT; port skew 34.2 ps; IR
1.78% VDD, 1.46% VSS; DRC 0; LVS clean; 299.8 mW; cell area 5,784.1 um2; wire 925,507 um. The
flow's setup under its own constraints, which time the scan inputs functionally, was -70.9 ps
before the corridor stage and -66.9 ps after it; R8's worst path there was not traced (in R6 it
was ``u_part7/scan_in[0]``, which sign-off and flat timing time in shift mode).

Flat timing
-----------

``make flat`` of R8 (commit 7676526): PASS in both modes at SS and FF, every port budget met.

* func: setup +7.8 ps at SS, hold +28.1 ps at SS and +12.8 ps at FF; shift: setup +589.7 ps, hold
  +28.1 and +12.8 ps.
* Tightest budgets: grid load late +13.6 ps at ``u_part4/load_data[236]`` (R6: +3.4 ps), partial
  force early +10.0 ps at FF at ``u_part5/psum_data[92]``.
* Each bus's worst slack through the partition ports, setup at SS / hold at FF: broadcast
  +155.0 / +40.9 ps, partial force +400.3 / +15.8 ps, grid load +110.2 / +53.8 ps.

The clock window was judged by ``scripts/flat_timing.tcl`` of commit 3cfe22e, run on R8's final
views after the run (the run itself used 7676526's script, which does not judge it)::

    Mean clock arrival at the registers (ps)
      top          609.7  (3640 registers)
      u_part0      601.4      u_part4      594.6
      u_part1      609.2      u_part5      605.4
      u_part2      599.3      u_part6      593.2
      u_part3      598.2      u_part7      595.7
    Mean clock arrival at the top's port registers of each bus (ps)
      broadcast          598.2  (159 registers)
      partial_force      611.5  (800 registers)
      grid_load          603.7  (273 registers)
    Clock window, partitions and port registers  18.3 ps (593.2 to 611.5 ps), limit 20.0 ps at SS

All four sessions pass with this script (``runs/excerpts/r8_flat.txt``). At FF the window is 34.5 ps
(356.7 to 391.2 ps), which the script reports and does not judge. On R6's final views the same
script fails, window 30.6 ps at SS (581.1 to 611.8 ps).

The partitions lie within 16.0 ps of each other at SS (R6: 22.9 ps) and the window with the top's
port registers is 18.3 ps (R6: 30.6 ps). At FF the partitions spread over 31.1 ps (360.1 to
391.2 ps, R6: 25.5 ps): the south row's branch is mostly wire, and the swaps that move it later at
SS move it later at FF too. Every early budget still holds (least margin +10.0 ps, an output).

Bus plan
--------

``scripts/bus_plan.py``: FAIL, 29 breaches (R6: 30), 19 on the broadcast and 10 on the grid load,
on the same nets as in R6. The 17 nets that the stage routed again took the same paths: the global
router's closure of M2, M4 and M6 over the column channels did not bind in the incremental route
that eco.tcl runs, and the detailed router followed the new guides back onto the same tracks.

Two trials after R8 obstructed the same areas for the detailed router as well, each on a copy of
R8's corridor result, with the stage's hook extended to route again every net with a wire in the
obstructed areas (24 nets), at 8 threads:

* M2 to M6 obstructed over each column channel and margin from the south row's north edge to the
  strip's edge. Detailed routing stalled at 35 violations after 40 iterations, shorts between
  the obstructions and the wires of cells in the row channel's rows, whose pins lie on M1 to M3
  (for example M2 from x = 286.85 to 295.49 um at y = 125.19 um). It was stopped.
* M2 to M6 above the row channel and M4 to M6 within it. Routing ended clean (0 violations, 45.4
  min), and ``scripts/bus_plan.py --no-slack`` on the result found 59 breaches on 11 nets (31
  east-west in the row channel off column, 8 off the strip, 13 off corridor on the broadcast; 7 on
  the grid load): the hops still came down M7 over the column to the west, and crossed the column
  channel in the row channel on M2 or passed round the partition's corner below the row channel.

With the crossing closed at the base flow's global route (R7), the global router found no way
for two of these hops; with the corridor stage it finds the same M7 descent. Each of the hops
comes down M7 over the column to the west of its pin, near the west end of the partition's pin
span, and what makes the router prefer that descent was not found. The bus plan stays open in
``signoff/pending``. The trials' changes were not committed.

Other checks
------------

Scan shift (39 chains, 446 s), SLVT, floorplan and wire density pass.

R9: ``make signoff`` from an empty build (commit 661c012)
=========================================================

Commit 661c012 runs both levels and every ECO pass at 12 threads. Run R9 was ``make signoff`` of it
in a fresh clone with an empty ``build/``, started at 00:20 beside R8 and the trials of the
corridor stage (its processes at the lowest priority from 02:27). It was stopped at 02:43 in the
top's first ECO pass, since it could not end in the time left.

* Partition, from RTL: 00:20 to 00:53 with its views, then SIGNOFF PASS with 29 checks and every
  own check passing, with the figures of P04 and R6 (setup +7.8 ps, hold +12.3 ps, IR 0.33%).
* Top: synthesis 00:53, global placement to 01:11, tree 01:20, global route 01:41 (1,007,942 um, as
  R6), detailed route 02:42 (3,628 s, R6 3,887 s at 6 threads on a quieter machine).
* The routed database ``5_2_route.odb`` is the same as R6's: its sha1 in the flow's log begins
  ``6306860f0b117837e85d`` in both. The thread count does not change the result up to there.

Excerpts: ``runs/excerpts/r8_keokuk_fg_signoff.txt``, ``r8_bank_partition_signoff.txt``,
``r8_flat.txt``, ``r8_bus_plan.txt``. The picture is ``runs/pictures/keokuk_fg_routed_r8.png``
(the flow's final routing image of the variant ``eco_flavour``).
