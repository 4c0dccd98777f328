========================
Keokuk-FG Design Review
========================

1 Review of the plan
====================

The plan was reviewed against the requirements before any design work. The review worked concrete
cases through it, recomputed its budgets, and reported only faults that a failing case could
show. Each finding is listed below with its severity, the fix now in the specification, and the
testbench run, flow stage or sign-off check that covers it.

====  =========  ==============================================  ======================================  ================================
No.   Severity   Failing case                                    Fix                                     Covered by
====  =========  ==============================================  ======================================  ================================
R1    serious    ``rst_n`` is asserted asynchronously into       The reset synchronizers synchronize     ``reset_gather``,
                 registers with a synchronous reset. Arriving    assertion as well as release. Every     ``reset_load``, sign-off slack,
                 about 100 ps before the edge at which a force   register takes a synchronous reset      with the reset tree timed as
                 is due, it clears some of the 113 force-output  from a registered tree and enters       data, and crossings.
                 flops and not others, so a valid force with a   reset on one edge.
                 torn tag leaves during reset. A load row can
                 be written to a wrong address in the same way.

R2    moderate   The next atom reloads the crossbar's weight     Each lane registers the weight product  ``workload``, with back-to-back
                 products at edge 6 + 8/L, before the last       of a slot together with that slot's     atoms of distinct fractions and
                 slots of the current atom multiply. At L = 2,   read data and carries both into the     every force compared with the
                 slots 2 and 3 of back-to-back atoms use the     multiply.                               reference model.
                 next atom's weights, so 32 of 64 points are
                 wrong. An isolated atom is correct.

R3    moderate   A core reset during a ring read clears the      The holding register has no reset and   ``reset_ring_read``
                 holding register on the ``clk`` side after the  is loaded only on a request.
                 ring side has seen the acknowledge. The ring
                 returns 0 or a mix of bits (0x0021 for
                 0x00A5).

R4    moderate   The count of east-west wires in the strip left  The strip is at least 50 um high, with  Global route of the top with no
                 out the broadcast's second crossing of the      about 1,440 tracks on M4 and M6 after   overflow in the strip, and the
                 west half. The worst cut needs about 840        the straps. The die is 582.336 x        routed buses compared with the
                 wires, not 650, against about 860 usable        288.09 um, with a strip of 50.22 um.    bus plan.
                 tracks in a 40 um strip after the router's
                 layer adjustment.

R5    moderate   Each SRAM counts at 2.5 mW on top of its        The drop is shared as 0.7% in a         Sign-off ir at both levels, the
                 Liberty figures, and the SRAM clocks ran free.  partition and 2.3% in the top. The      top fed at its bump sites, with
                 At that density the top alone was estimated to  bumps of each rail are at 40 um or      the activity of the ``workload``
                 drop about 2.5% against the 2.2% share first    less, and each SRAM clock is gated by   run.
                 planned for it.                                 its enable.

R6    minor      ``atom_ready``, ``grid_ready`` and              Each is one AND3 of its register, the   ``reset_gather``,
                 ``force_valid`` are registered, so they stay    port gate register and the reset        ``reset_load``, which check that
                 high in the cycle in which reset takes effect.  synchronizer output, so the pins close  no transfer completes from the
                 An atom is accepted at that edge and never      as the synchronized reset asserts.      edge at which the reset takes
                 answered.                                                                               effect.

R7    minor      In an idle cycle ``atom_valid`` and             A phase register decides which ready    ``phases``
                 ``grid_valid`` can both be accepted at one      may rise and changes only when both
                 edge, so an atom gathers from a partly new      pipelines are empty. The transfer
                 grid. Added load stations would also make       whose ready is high wins (Keokuk-FG
                 banks collide.                                  Interface, section 8).

R8    minor      A partition outline of 128 x 110 um is too      The partition is derived at about 136   Utilization of the placed
                 small for 56% at a realistic 0.12 um2 a cell,   x 113 um and set at 136.512 x 112.32    partition, measured by
                 giving 59 to 61%.                               um. Its final outline is fixed at RTL   ``scripts/check_floorplan.py``.
                                                                 freeze.
====  =========  ==============================================  ======================================  ================================

The review also worked through cases that held: the bank map and wrapped stencils (x0 = 30,
z0 = 14), the grid-row decode, the interface widths, the 33-bit partial sums, the latency at every
lane count, the SRAM's behaviour with its enable low, ring writes across a ring reset, the order of
reset release, the partition's north-edge pin count, M7 over the north row, the longest bus hop and
top-to-partition hold at FF.

Four points were left to the design, and each is now settled in the specification. The empty slot of
a lane at L = 3 reads no bank (Keokuk-FG Specification, section 1.2). The reduction tree is 33 bits
wide and exact, because any sum of partial sums lies within [-2^32, 2^32 - 1] (Keokuk-FG
Specification, section 4.5). ``ERR_COUNT`` saturates at 0xFFFF, and a byte with the frame bit set
always starts a new frame, which resynchronizes the ring after a cut frame (Keokuk-FG Interface,
sections 7.2 and 7.3).

2 Review of the specification
=============================

The specification that followed the plan was reviewed in the same way. Its findings and their
resolutions are listed below.

====  =========  ==============================================  ======================================  ================================
No.   Severity   Failing case                                    Fix                                     Covered by
====  =========  ==============================================  ======================================  ================================
S1    moderate   The position of the stencil relative to the     The base index is floor(c) - 3, in the  ``grid_rows``, with stencils
                 atom was undefined, so the weight unit, the     usual smooth particle-mesh Ewald form,  that wrap in x, y and z, and the
                 crossbar, the reference model and the k-space   weight w_i belongs to point base + i,   reference model.
                 unit could disagree by one point in any         and the stencil wraps periodically
                 dimension.                                      within the node's grid (Keokuk-FG
                                                                 Specification, section 4.2).

S2    serious    The port gate and the registered reset tree     The synchronized reset is stretched to  ``reset_gather``, ``reset_load``
                 act on different edges. A short ``rst_n``       at least four cycles, and the port
                 pulse can open the ports and release the top    gate is held until every level has
                 while the partitions are still in reset, so a   left reset (Keokuk-FG Specification,
                 partial sum from before the reset can enter     section 3.2).
                 the top's tree.

S3    moderate   A core reset during a ring read can tear the    After a core reset the ``clk`` side     ``reset_ring_read``
                 word, because the ``clk`` side may answer a     serves no request for 32 cycles. The
                 request again and reload the holding register   holding register has no reset and is
                 while the ring side copies it.                  loaded only on a request (Keokuk-FG
                                                                 Interface, section 7.5).

S4    moderate   The scale of the force was undefined. The       The binary points, rounding to nearest  ``extremes``, and the reference
                 binary points of field, charge and force and    with ties toward plus infinity, and     model.
                 the rounding and saturation of the product      saturation to 32 bits are specified
                 were not stated, so a force could not be        (Keokuk-FG Specification, section
                 checked bit for bit.                            4.5).

S5    moderate   Port budgets counted from the clock pin would   The budgets count from the mean clock   Sign-off timing (clocks, slack)
                 take the clock tree's insertion delay out of    arrival at the port registers           at both levels, then flat timing
                 the budgets, so a partition would get less      (``at_mean_arrival`` in the             across both levels.
                 than its share of the period.                   constraints). The sign-off clocks
                                                                 check holds the port registers near
                                                                 that mean.
====  =========  ==============================================  ======================================  ================================

3 Review of the changed plan
============================

The plan was then changed. The column stations only register the partial sums of their column and
the pair stations add four, so the reduction tree is 33 bits wide. The phase rules, the resets and
the ring reset were given exact edges, charge scaling takes a Booth-recoded charge with carry-save
product rows, and the outlines were snapped to their grids. The changed plan, as the Keokuk-FG
Specification and the Keokuk-FG Interface state it, was reviewed against the requirements in the
same way. Its findings are listed below.

====  =========  ==============================================  ======================================  ================================
No.   Severity   Failing case                                    Fix                                     Covered by
====  =========  ==============================================  ======================================  ================================
C1    moderate   The column stations only register, so both      The wire count is redone at that cut    Global route of the top
                 partial sums of column 1 run west to the pair   (Keokuk-FG Specification, section       (``flow/keokuk_fg``), pending.
                 station. The worst cut of the strip moves to    6.2). It stays an estimate until the
                 about x = 180 um and carries about 1,022        top's global route shows no overflow
                 wires, 1,070 with the 48 partition scan wires,  in the strip and a count of the nets
                 not the 840 of the plan. That is 74% of the     that cross each x of the placed top
                 1,440 free tracks on M4 and M6, and nearly all  agrees. Both are open.
                 of the 1,080 left after the router's layer
                 adjustment.

C2    moderate   A ring reset cuts a frame in flight. The bytes  The behaviour is stated. The ring       ``ring_reset``, which checks
                 already forwarded leave, and the node then      master must keep the ring idle through  every byte of a frame cut in
                 drives frame 0 and data 0, so the downstream    any node's ring reset, or discard       mid-flight, and the integration
                 nodes and the master see a well-formed frame    every frame in flight when it resets a  rule.
                 with zero data. A read returns 0x0000, and a    node and send it again (Keokuk-FG
                 cut write request executes downstream as a      Interface, section 6.2, and Keokuk-FG
                 write of 0x0000.                                Integration Notes, section 7).

C3    minor      A clear written just before a core reset can    A clear pending at a core reset, or     ``reset_ring_read``, which writes
                 be served twice. The reset cuts its             written during the reset or the         clears before, during and after
                 acknowledge, the ring side keeps its request    hold-off, acts at edge max(N, 4) + 37   core resets and checks the edge
                 high, and after the hold-off the same request   or at the next request served, and      window. The double service itself
                 is served again at edge max(N, 4) + 37. That    removes every error counted before it   is hit in only some sweeps.
                 removes errors counted after the reset before   acts (Keokuk-FG Interface, section
                 that edge.                                      6.1).

C4    minor      The phase table disagreed with its prose.       The table has a row for LOAD after      ``phases``, which sends a row
                 After the last row at E, with ``atom_valid``    ``grid_ready`` has fallen, which stays  while the load drains with an
                 high and ``grid_valid`` low at E + 1,           low until the phase becomes GATHER at   atom waiting and checks the atom
                 ``grid_ready`` falls and stays low even if      the first edge with no row in the       at exactly E + 5 and the row at
                 ``grid_valid`` rises again at E + 2, where the  top's three stations. The prose and     exactly E + LATENCY + 6.
                 table kept it high. The phase becomes GATHER    the example agree on E + 4 and E + 5
                 at E + 4 and the earliest atom is accepted at   (Keokuk-FG Interface, section 5).
                 E + 5. The row then waits for that atom's
                 force and is accepted at E + 27.
====  =========  ==============================================  ======================================  ================================

The cases worked through that held were the latency at L = 1 to 4, the bus widths and the overflow
bounds of the sums, the timing estimates of the pair and final stations, the phase sequences, the
core reset for N = 1 to 5, the margin of the hold-off, the ring reset edges, the snapped outlines
and the pin counts, and the SRAM power.

A later change to the architecture is reviewed in the same way and its findings are added here.

2 Review of the final station
=============================

The reduction's final station was split into an operand register and the final sum after run T09
(22 cycles of latency instead of 21). The change was reviewed from the requirements, the
specification and the interface document alone, in the same way as the plan. The findings are
listed below.

====  =========  ==============================================  ======================================  ================================
No.   Severity   Failing case                                    Fix                                     Covered by
====  =========  ==============================================  ======================================  ================================
F1    moderate   The specification's table of measured results   The row gives 22 cycles from the        ``workload`` at commit 1f15dad
                 still gave 21 cycles from a run before the      function run of the changed RTL. Run    (``bench_latency_cycles`` 22,
                 change, and the 60.4 ps miss of T09 sat beside  T09 is named as the one-cycle design,   spread 0), run T11.
                 T09's +2.05 ps after its ECO without saying     which met only with useful skew on 22
                 which design each figure timed.                 registers.

F2    minor      The design review still gave E + 27 as the      The record gives E + LATENCY + 6,       ``phases``
                 edge at which ``phases`` expects a waiting row  which is what the testbench checks
                 (E + 28 at 22 cycles).                          (E + 28 at L = 2).

F3    minor      The place of the final-sum register was not     The specification places it at the      Run T11, flat timing of the
                 stated. At the west end beside charge scaling,  middle and puts the hop to the west     partial-force return.
                 the stage would hold the carry chain and a      end in the product stage.
                 190 to 290 um hop.
====  =========  ==============================================  ======================================  ================================

The cases worked through that held were the latency, reserve and atoms in flight at L = 1 to 4,
the depth of the charge and tag queue at L = 3 and 4, the edge numbers of every station, the
``CONFIG`` values, the phase sequences in both directions, the core reset for N = 1, 4 and 10
(every station clears on the same edge, so the four-cycle stretch still covers the added one), the
budgets of the two new stages, and the 33-bit range of the tree.

3 Weaknesses found since
========================

The following were found by working cases through the RTL and the reference model while the
register map was completed, W1 also in a simulation harness that is not part of the repository.
W2 is fixed in the reference model after Release 1.0 and W1 in the RTL after Release 1.1, and each
is covered by a test. The fix of W1 has been through layout and sign-off in runs R11 to R14.

====  =========  ==============================================  ======================================  ================================
No.   Severity   Failing case                                    Fix                                     Covered by
====  =========  ==============================================  ======================================  ================================
W1    moderate   A clear is written to ``ERR_CLEAR``, a core     The clear flag has a two-flop           ``tests/cdc/run.sh``, with
                 reset makes its request wait for the hold-off,  synchronizer of its own on the ``clk``  synchronizers that resolve a
                 and ``ring_rst_n`` falls within one ``clk``     side, and a request is served one edge  late change at random and the
                 period before the serving edge. The ``clk``     after its synchronized level is first   status registers as gates.
                 side still sees the synchronized request and    seen, so the flag raised with it has    Before the fix, 24 of 141 trials
                 samples ``request_clear`` while it falls, so    come through by then. The clear then    in the window read unknown bits.
                 ``ERR_COUNT``, ``STATUS[1]`` and ``ERR_TAG``    acts on all three registers or on       After it, none did, and every
                 can each take a different clear.                none.                                   window trial cleared.

W2    minor      After a clear, the reference model sets         The model keeps the stored tag through  ``ring_regs``, which reads
                 ``ERR_TAG`` to 0, where the RTL and the         a clear, as the RTL does, and sets it   ``ERR_TAG`` after each of two
                 interface keep the stored tag (meaningful only  to 0 at a core reset (Keokuk-FG         clears, before the next error,
                 while ``STATUS[1]`` is 1).                      Interface, section 7.4).                and compares it with the values
                                                                                                         of the model.
====  =========  ==============================================  ======================================  ================================


The crossing test of W1 (``tests/cdc/run.sh``) replaces ``fg_bit_sync`` by a model whose first
stage takes a random bit when its input changed within 150 ps of the edge, and holds the status
registers' input of the flag unknown for 150 ps after each change. It runs 141 trials in the window
(the flag withdrawn 10 to 930 ps before edge max(N, 4) + 37, N = 2, 4 and 6, seeds 1 to 3) and 71
control trials 10 ns before and 11 ns after that edge, and it judges the three registers read over
the ring. Its limits are these:

- The status registers are simulated as a Yosys netlist of ``fg_status_regs`` synthesized alone,
  since in RTL an unknown clear takes the else branch of every ``if`` at once. The other readers of
  the flag stay RTL.
- Gate-level unknowns are pessimistic: any use of the unsynchronized flag at the edge fails, not
  only the cases in which two flops would resolve it differently.
- Withdrawals from 930 ps to 10 ns before the serving edge are not swept, and the test covers one
  stencil position at L = 2 with the clocks at 943 ps and 5.0 ns.
- The judge expects a clear to act exactly at edge max(N, 4) + 37.
