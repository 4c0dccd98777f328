======================
Keokuk-FG Interface
======================

1 Design
========

Keokuk-FG takes atoms from the particle dispatcher on its west edge and returns one force per atom
to the force accumulator, also on the west edge. The field grid arrives from the k-space unit on the
north edge, and the registers are reached over a byte-wide register ring on its own clock. The
atom, force and grid interfaces run on ``clk``. The field formats, weights and arithmetic are
specified in the Keokuk-FG Specification, section 4.

Atom and grid ports use a valid/ready handshake. A transfer completes at a rising edge of ``clk`` at
which both valid and ready are high. ``atom_ready``, ``grid_ready`` and ``force_valid`` each come
from a register through one AND3 with the two reset gates (Keokuk-FG Specification, section 3.2),
and none depends combinationally on an input. The force port has a valid and no ready.

A source raises valid without waiting for ready. A source may lower valid or change its data before
the transfer. Only the values at the edge of the transfer are taken.

2 Ports
=======

2.1 Top level
-------------

The ports of ``keokuk_fg`` are listed below. Delays are the budgets outside the design, counted
from the mean clock arrival at the top's registers, in mode ``func`` unless noted. Every minimum
delay is 0. The data formats are given in the Keokuk-FG Specification, section 4.

==================  ====  ======  ======  ============  =====================================
Port                Dir   Width   Edge    Clock         Timing
==================  ====  ======  ======  ============  =====================================
``clk``             in    1       north                 943 ps period, at the middle of the edge
``rst_n``           in    1       west                  asynchronous, active low
``atom_valid``      in    1       west    ``clk``       380 ps input
``atom_data``       in    80      west    ``clk``       380 ps input
``atom_ready``      out   1       west    ``clk``       380 ps output
``force_valid``     out   1       west    ``clk``       470 ps output
``force_data``      out   112     west    ``clk``       470 ps output
``grid_valid``      in    1       north   ``clk``       510 ps input
``grid_row``        in    12      north   ``clk``       510 ps input
``grid_data``       in    256     north   ``clk``       510 ps input
``grid_ready``      out   1       north   ``clk``       510 ps output
``ring_clk``        in    1       west                  5.0 ns period, asynchronous to ``clk``
``ring_rst_n``      in    1       west                  asynchronous, active low
``ring_in_data``    in    8       west    ``ring_clk``  2.0 ns input
``ring_in_frame``   in    1       west    ``ring_clk``  2.0 ns input
``ring_out_data``   out   8       west    ``ring_clk``  2.0 ns output
``ring_out_frame``  out   1       west    ``ring_clk``  2.0 ns output
``scan_en``         in    1       west                  0 in ``func``, 1 in ``shift``
``scan_mode``       in    1       west                  0 in ``func``, 1 in ``shift``
``scan_in``         in    39      west    both          2.0 ns input in ``shift``
``scan_out``        out   39      west    both          2.0 ns output in ``shift``
==================  ====  ======  ======  ============  =====================================

In mode ``shift`` each port has 2.0 ns each way and both clocks run at 5.0 ns. ``scan_in[4p+c]`` and
``scan_out[4p+c]`` belong to chain c of partition p (p = 0 to 7, c = 0 to 3). ``scan_in[37:32]`` and
``scan_out[37:32]`` belong to the top's chains on ``clk``, and ``scan_in[38]`` and ``scan_out[38]``
to its chain on ``ring_clk``. Each ``scan_out`` bit is its chain's tail ANDed with ``scan_mode`` and
is 0 in ``func``.

The edges and bounds of sections 6 and 7 hold with ``clk`` at 943 ps and ``ring_clk`` at 5.0 ns,
both running.

2.2 Partition
-------------

The ports of ``bank_partition`` are listed below. Every input is registered at its pin, and
``psum_valid`` and ``psum_data`` come straight from registers. The budgets are listed in the
Keokuk-FG Integration Notes, section 8.

================  ====  ======  ============================================================
Port              Dir   Width   Content
================  ====  ======  ============================================================
``clk``           in    1       core clock, pin at the middle of the north edge
``rst_n``         in    1       synchronous, active low, from the top's reset tree
``part_id``       in    3       position p, tied at the top
``bcast_valid``   in    1       one cycle per atom
``bcast_data``    in    158     weights and base index of the atom
``load_valid``    in    1       one row for this partition
``load_addr``     in    12      row, in the format of ``grid_row``
``load_data``     in    256     four points, in the format of ``grid_data``
``psum_valid``    out   1       one cycle per atom
``psum_data``     out   100     partial force and parity error
``scan_en``       in    1       scan enable
``scan_in``       in    4       chain heads
``scan_out``      out   4       chain tails
================  ====  ======  ============================================================

The partition has 543 signal pins, all on its north edge. A ``bcast_valid`` sampled high at its pin
at edge B gives ``psum_valid`` high in the cycle after edge B + 6 + SLOTS (B + 14, B + 10, B + 9 and
B + 8 at L = 1 to 4). A ``load_valid`` sampled high at edge A writes its four banks at edge A + 1.

The partition registers ``rst_n`` at its pin and clears its control registers at the following
edge. If ``rst_n`` is first sampled low at edge R, ``psum_valid`` can still rise at edge R and is
low from edge R + 1. A broadcast or a load at R2, the first edge that samples ``rst_n`` high again,
is ignored, and one at R2 + 1 is accepted. SRAM contents are kept through a reset.

3 Atoms and forces
==================

3.1 Acceptance and pacing
-------------------------

An atom is accepted at an edge E at which ``atom_valid`` and ``atom_ready`` are high. ``atom_ready``
can be high only in the GATHER phase (section 5). After an atom is accepted at edge E,
``atom_ready`` is low in the cycles before edges E + 1 to E + SLOTS - 1 and is high again before
edge E + SLOTS unless section 5 holds it low. The sustained rate is one atom every SLOTS cycles, four at L = 2.

3.2 Force output
----------------

The force of an atom accepted at edge E is loaded into the force output register at edge
E + 18 + SLOTS, which is E + 22 at L = 2. ``force_valid`` is then high for one cycle, between edges
E + 22 and E + 23, and the force accumulator takes the force at edge E + 23. The latency is
therefore 22 cycles, the same for all atoms. Forces leave in the order in which their atoms were
accepted, at most one every SLOTS cycles. ``force_data[111:96]`` returns the atom's tag. There is
no ready, and the force accumulator must take each force. ``force_data`` has no meaning while
``force_valid`` is low.

4 Grid load
===========

A row is accepted at an edge at which ``grid_valid`` and ``grid_ready`` are high, and one row can be
accepted in each cycle. ``grid_ready`` can be high only in the LOAD phase. An edge with
``grid_valid`` low and ``atom_valid`` high ends the load, so the dispatcher holds ``atom_valid`` low
until the last row of a grid has been accepted. A row accepted at edge 0
is written into its four banks at edge 4, and the load pipeline is empty once the last accepted row
has been written.

Rows are written in arrival order. When two rows carry the same ``grid_row``, the later overwrites
the earlier. A bank is not read and written in one cycle, because the phases do not overlap. An atom
accepted after a change to GATHER reads every row accepted before that change.

5 Phases
========

A phase register selects GATHER or LOAD. It is GATHER after a core reset, and it changes only when
both the gather pipeline and the load pipeline are empty. At most one of ``atom_ready`` and
``grid_ready`` is high in any cycle. The phase can be read in ``STATUS[0]`` (section 7.3). Only the
phase held before an edge decides what happens at it, as given in the following table.

========  ==============================  ==========================================================
Phase     At an edge                      Result
========  ==============================  ==========================================================
GATHER    ``grid_valid`` high, gather     The phase becomes LOAD at that edge, and ``grid_ready``
          pipeline empty after the edge   is high after it.

GATHER    ``grid_valid`` high, atoms in   ``atom_ready`` is low after that edge, and the phase
          flight                          stays GATHER.

GATHER    ``grid_valid`` low              ``atom_ready`` follows the pacing of section 3.1.

LOAD      ``grid_ready`` high,            ``grid_ready`` is low after that edge. The phase becomes
          ``grid_valid`` low and          GATHER at the first edge, this one or a later one, with no
          ``atom_valid`` high             row in the top's three stations, and ``atom_ready`` is
                                          high after it.

LOAD      ``grid_ready`` low, after it    ``grid_ready`` stays low, whatever the valids do, until
          has fallen                      the phase becomes GATHER at the first edge with no row in
                                          the top's three stations.

LOAD      ``grid_ready`` high, any other  ``grid_ready`` stays high.
          case
========  ==============================  ==========================================================

The gather pipeline is empty after an edge when no atom is accepted at it and every accepted atom
has had its force register loaded at it or before. An atom accepted at the edge at which
``grid_valid`` is first seen is therefore completed before the change. The top's three stations
are the grid port register and the two stations of the load bus, and an edge counts as having no
row in them when none of them holds a row before it. A row accepted at edge E leaves them at
E + 3, so for a last row at E that edge is E + 4, which also writes the row into its banks. A row
that is waiting stops new atoms, and a stream of rows holds the LOAD phase for as long as
``grid_valid`` stays high.

The change from GATHER to LOAD needs ``grid_valid`` at the edge at which it is made. A request that
is withdrawn before then is not remembered, and ``atom_ready`` rises again. The change from LOAD to
GATHER, once ``grid_ready`` has fallen, completes whatever the valids do. At the edge that returns
to GATHER, ``atom_ready`` rises whatever ``grid_valid`` does, so a waiting row cannot starve atoms.
The changes take the following edges:

- The last atom is accepted at edge A and ``grid_valid`` is high. The phase changes at
  A + LATENCY, when that atom's force register loads, and the row is accepted at A + LATENCY + 1
  (A + 23 at L = 2).
- The gather pipeline is empty and ``grid_valid`` rises. The phase changes at the first edge that
  samples it, and the row is accepted at the next edge.
- The last row is accepted at edge E, and ``grid_valid`` is low and ``atom_valid`` high at E + 1.
  ``grid_ready`` is low after E + 1 and stays low even if ``grid_valid`` rises again at E + 2. The
  phase changes at E + 4, and the earliest atom is accepted at E + 5. A row that waits from then on
  is accepted after that atom's force register has loaded, at E + LATENCY + 6 (E + 28 at L = 2).

6 Resets
========

Each reset acts on its own clock domain only. No port accepts a transfer while the logic behind it
is in reset. Edges in this section are rising edges of the named clock, and edge 1 is the first at
which the reset input is sampled at its new level. A change within the setup and hold window of the
synchronizer may be sampled one edge later.

6.1 Core reset
--------------

The core reset ``rst_n`` must be held low for at least two ``clk`` periods to be certain of a
reset. A shorter pulse is either ignored or gives a full reset, never part of one. In the table
below, edges are counted after ``rst_n`` falls, and N is the number of edges that sample it low.
Edge j after the rise is therefore edge N + j after the fall.

==============================  =====================================================================
Edges of ``clk``                Behaviour at the ``clk`` ports
==============================  =====================================================================
1 and 2 after the fall          A transfer can still complete, and ``force_valid`` can be high.

from 3 after the fall           No transfer completes and ``force_valid`` is low, until the first
                                transfer.

max(6, 10 - N) after the rise   First transfer (6 for N >= 4, 9 for a one-cycle pulse). In the cycle
                                before it, ``atom_ready`` is high if the phase is GATHER and an atom
                                waits, and ``grid_ready`` is high if a row waits.

max(N, 4) + 37 after the fall   First shadow refresh request served on the ``clk`` side (section 7.5),
                                37 after the rise for N >= 4.
==============================  =====================================================================

A fall of ``rst_n`` before the first transfer of an earlier reset extends that reset. The first
transfer then comes no earlier than edge 6 after the last rise and no later than edge max(N, 4) + 6
after the last fall, with N counted for that fall, and the first serving edge comes 31 edges after
the first transfer.

Atoms in flight are dropped, and no force leaves after edge 2 for an atom accepted before the reset.
A force that leaves at edge 1 or 2 belongs to an earlier atom and is correct. Rows in flight may be
lost, each one whole. SRAM contents are otherwise kept, and a row written before the reset stays.
The phase returns to GATHER, and ``ERR_COUNT``, ``ERR_TAG`` and ``STATUS[1]`` are cleared.

After the reset the phase is GATHER, but a ``grid_valid`` seen at an edge keeps ``atom_ready`` low.
With both valids held high through a core reset, the design therefore changes to LOAD once idle,
and the row goes first.

The ring domain sees the following during and after a core reset alone:

- The ring goes on forwarding bytes with its normal latency and executes requests.
- ``ID`` and ``CONFIG`` read as always. ``STATUS``, ``ERR_COUNT`` and ``ERR_TAG`` read the last
  values that reached the ring side before the reset.
- The ``clk`` side serves no request until the edge given in the table, 32 edges after the top's
  first edge out of reset. A ring side that captured a word before the reset has then dropped its
  request before the holding register can change. No read returns a torn word.
- Reads whose header arrives 16 or more ``ring_clk`` periods after the end of the hold-off meet the
  freshness rule of section 7.5 again and show the reset state and any events since.

A clear that is pending when the reset takes effect (written, and not yet acknowledged to the ring
side), or that is written during the reset or the hold-off, acts at edge max(N, 4) + 37 after
``rst_n`` falls or at the next request served after that edge, which comes within 16 ``ring_clk``
periods. It acts at the later one when the request served first was raised before the clear was
written (section 7.5). In either case it removes every error counted before the edge at which it
acts, errors counted after the reset included. A clear that the ``clk`` side served just before the
reset can act a second time at edge max(N, 4) + 37. The reset can cut its acknowledge before the
ring side sees it, and the ring side then keeps the same request high until it is served again.

6.2 Ring reset
--------------

The ring reset ``ring_rst_n`` goes through a two-flop synchronizer in the ``ring_clk`` domain,
which synchronizes both assertion and release. It must be held low for at least two ``ring_clk``
periods. The ring outputs are gated by the synchronized ring reset, so ``ring_out_data`` and
``ring_out_frame`` are exactly 0 while it is asserted. The behaviour of the ring ports is given
below.

==================================  =================================================================
Edges of ``ring_clk``               Behaviour at the ring ports
==================================  =================================================================
from 1 after the fall               Bytes sampled on ``ring_in`` are dropped, through edge 2 after the
                                    rise.

from just after 2 after the fall    ``ring_out_data`` and ``ring_out_frame`` are 0, until just after
                                    edge 4 after the rise.

3 after the rise                    The byte sampled at this edge is the first taken, and it is
                                    forwarded with the normal latency.
==================================  =================================================================

A byte sampled at the last edge before the fall is still forwarded. A frame that is passing through
the node when its ring reset asserts is therefore cut, not dropped whole. The bytes sampled before
the fall leave with the normal latency, and the node then drives frame 0 and data 0. The downstream
nodes and the ring master see a well-formed frame in which every cut byte is 0x00. A read done
frame returns 0 in each cut data byte (0x0000 when both are cut). A read request cut before its
target is executed there with the address that it carries, which is 0x00 (``ID``) when the address
byte was cut. A write request cut after its address executes at its target with 0 in each cut data
byte (a write of 0x0000 when both are cut), and any write to ``ERR_CLEAR`` is a clear. A write
request cut before its address is a write to 0x00 and has no effect. A write request addressed to
the node under reset can leave marked done although it never took effect. Bytes of the cut frame
that arrive after release pass on as bytes outside a frame.

The ring master must therefore keep the ring idle, with no frame in flight, from the fall of any
node's ``ring_rst_n`` until edge 3 after its rise. Otherwise it must discard every frame in flight
when it resets a node and send each one again.

After release the node forwards bytes and waits for a header. The ring-side shadow is cleared, and
``STATUS``, ``ERR_COUNT`` and ``ERR_TAG`` read 0 until it is refreshed. Reads whose header arrives
16 or more ``ring_clk`` periods after release meet the freshness rule of section 7.5. A write to
``ERR_CLEAR`` whose request has not been raised by edge 2 after the fall is lost (section 7.6).

The ``clk`` domain is not affected by a ring reset alone. Gather, load and error counting go on,
and no ``clk`` port changes its behaviour.

7 Register ring
===============

7.1 Frames
----------

The register ring passes through the 16 nodes of the die. A frame is four bytes on consecutive
``ring_clk`` cycles, the first with ``ring_in_frame`` = 1 and the others with 0. The bytes of a
frame are listed below.

======  =================================================================================
Byte    Content
======  =================================================================================
0       header: [7:6] op (00 read request, 01 write request, 10 read done, 11 write done), [5:0] hop
1       register address
2       data [15:8]
3       data [7:0]
======  =================================================================================

An idle ring carries frame 0 and data 0.

7.2 Forwarding
--------------

A node forwards every byte with a latency of two ``ring_clk`` cycles. A byte sampled on ``ring_in``
at edge r appears on ``ring_out`` after edge r + 1, and the next node samples it at edge r + 2. A
byte leaves unchanged except in the following cases:

- A request header with hop not 0 leaves with hop - 1.
- A request header with hop 0 is executed at this node and leaves as done (op[1] set) with hop 0.
  For a read, bytes 2 and 3 leave replaced by the register's value, both taken from one value. For
  a write, the bytes leave unchanged.

Done frames pass unchanged, and bytes with frame 0 outside a frame pass unchanged. A byte with frame
1 always starts a new frame. A frame cut short in this way is abandoned, and a write in it has no
effect. A request is executed by the node that it reaches with hop 0. A request sent with hop h is
therefore executed h + 1 nodes downstream of its sender.

7.3 Register map
----------------

The node holds the six registers listed below. Bytes 2 and 3 of a frame carry bits [15:8] and
[7:0] of the register. The reset values are those that a core reset leaves in the ``clk`` domain.

========  =============  ======  =====  ============================
Address   Name           Access  Width  Reset value
========  =============  ======  =====  ============================
0x00      ``ID``         RO      16     0x4B46
0x01      ``CONFIG``     RO      16     0x1602 at L = 2
0x02      ``STATUS``     RO      16     0x0000
0x03      ``ERR_COUNT``  RO      16     0x0000
0x04      ``ERR_TAG``    RO      16     0x0000
0x05      ``ERR_CLEAR``  WO      16     none, reads 0x0000
========  =============  ======  =====  ============================

Addresses 0x06 to 0xFF are unmapped and read 0. A write to a read-only register or an unmapped
address changes nothing, and its frame still leaves marked done. A write to ``ERR_CLEAR`` requests
a clear whatever its data. No register changes when it is read.

``ID`` and ``CONFIG`` are constants of the ring node. ``STATUS``, ``ERR_COUNT`` and ``ERR_TAG``
are read from a shadow on the ring side (section 7.5), so a read shows a recent value of the
``clk`` domain rather than the present one. What a read returns around each reset is given in
section 7.6.

The fields of each register are given below. Reserved bits read 0.

===================  ===============  ==========  =========================================================
Bits                 Field            Reset       Meaning
===================  ===============  ==========  =========================================================
``ID[15:0]``         ``ID``           0x4B46      Identifier of the design.

``CONFIG[3:0]``      ``LANES``        L           Lanes per partition (L), 1 to 4.

``CONFIG[7:4]``      reserved         0

``CONFIG[15:8]``     ``LATENCY``      18 + SLOTS  Edges from the acceptance of an atom to the loading of
                                                  its force register (section 3.2).

``STATUS[0]``        ``PHASE``        0           1 in the LOAD phase and 0 in the GATHER phase
                                                  (section 5).

``STATUS[1]``        ``TAG_VALID``    0           1 once an atom in error has been counted since the last
                                                  clear or core reset. ``ERR_TAG`` then holds its tag.

``STATUS[2]``        ``GATHER_BUSY``  0           1 while an accepted atom has not yet had its force
                                                  register loaded. It rises at the edge that accepts an
                                                  atom and falls at the edge that loads the force
                                                  register of the last atom accepted.

``STATUS[3]``        ``LOAD_BUSY``    0           1 while a row is in one of the top's three stations. It
                                                  rises at the edge that accepts a row and falls at the
                                                  third edge after the last row accepted.

``STATUS[15:4]``     reserved         0

``ERR_COUNT[15:0]``  ``COUNT``        0           Atoms in error since the last clear or core reset. The
                                                  count stops at 0xFFFF and never wraps.

``ERR_TAG[15:0]``    ``TAG``          0           Tag of the first atom in error since the last clear or
                                                  core reset, valid while ``STATUS[1]`` is 1 (section
                                                  7.4).

``ERR_CLEAR[15:0]``  none             none        A write of any value clears ``ERR_COUNT`` and
                                                  ``STATUS[1]`` (section 7.4). A read returns 0.
===================  ===============  ==========  =========================================================

``CONFIG`` reads 0x1A01, 0x1602, 0x1503 and 0x1404 at L = 1, 2, 3 and 4.

7.4 Error counting
------------------

An atom is in error when any of the 64 words that it reads has odd parity. Its force still leaves,
computed from the words as read. ``ERR_COUNT`` counts atoms in error, once each however many of
their words fail. An atom's error is counted at the edge at which its force register loads
(A + LATENCY for an atom accepted at edge A). The first atom in error after a clear or a core
reset sets ``STATUS[1]`` and leaves its tag in ``ERR_TAG``, and later atoms in error change only
the count. Once the count has reached 0xFFFF, further errors leave ``ERR_COUNT``, ``STATUS[1]`` and
``ERR_TAG`` unchanged.

A clear acts at one ``clk`` edge (section 7.5), where it sets ``ERR_COUNT`` and ``STATUS[1]`` to 0.
It removes every error counted before that edge, including those counted after the write. When an
error is counted at the same edge, the clear acts first and the error then counts, so
``ERR_COUNT`` is 1, ``STATUS[1]`` is 1 and ``ERR_TAG`` holds that atom's tag. Around a core reset
a clear can act late, or twice, as section 6.1 states.

A clear leaves ``ERR_TAG`` unchanged. Until the next atom in error it still holds the tag from
before the clear, while ``STATUS[1]`` is 0 to show that the tag is no longer current. A core reset
sets ``ERR_TAG`` to 0 (section 6.1).

7.5 Crossing and freshness
--------------------------

``STATUS``, ``ERR_COUNT`` and ``ERR_TAG`` are read from a shadow on the ring side, refreshed
continuously by a four-phase request and acknowledge handshake with two-flop synchronizers on each
side. The ``clk`` side serves a request at one edge, called the serving edge, at which a clear
carried by the request acts. The clear flag that goes with a request has a synchronizer of its
own, and a request is served no earlier than one edge after its synchronized level is first seen,
so the flag raised with it has come through by then. At the next edge after the serving edge the
``clk`` side loads a holding register with the values that stood after the serving edge, any error
at that edge included, and raises its acknowledge. The
holding register has 36 meaningful bits (``STATUS[3:0]``, ``ERR_COUNT`` and ``ERR_TAG``), has no
reset and is loaded only in this way. The ring side copies it into the shadow when it sees the
acknowledge, and raises the next request once the acknowledge has fallen.

A read takes its value from the shadow when its address byte is handled, and both data bytes come
from that value. A write to ``ERR_CLEAR`` sets a ring-side clear flag, and the flag is carried by
the first request raised at or after edge w + 2, where w is the edge that samples the last byte of
the write. A request raised earlier does not carry it, even if it is still waiting. Writes made
before the flag is carried give one clear.

The following bounds are the ones to verify against:

- A read returns values that stood in the ``clk`` domain after one serving edge within the 16
  ``ring_clk`` periods before its header was sampled.
- A read whose header is sampled 16 or more ``ring_clk`` periods after the last byte of a write to
  ``ERR_CLEAR`` returns the cleared state and any errors counted since.

These bounds are suspended around each reset, as sections 6.1, 6.2 and 7.6 state.

7.6 Ring accesses and core events
---------------------------------

The outcome of each case in which a ring access and an event of the ``clk`` domain meet on one
register is listed below. Edges of ``clk`` around a core reset are counted after ``rst_n`` falls,
as in section 6.1, with N the number of edges that sample it low. Edge max(N, 4) + 37 is then the
first serving edge after the reset. Edges of ``ring_clk`` around a ring reset are counted as in
section 6.2.

+--------------------------------------------------+-------------------------------------------------------+
| Case                                             | Outcome                                               |
+==================================================+=======================================================+
| Read of ``STATUS``, ``ERR_COUNT`` or ``ERR_TAG`` | The value that stood after one serving edge, within   |
| while the ``clk`` domain changes it              | the bound of section 7.5. A shadow refresh between    |
|                                                  | the two data bytes cannot tear it.                    |
+--------------------------------------------------+-------------------------------------------------------+
| Reads of two of these registers in separate      | Each read has its own serving edge, so the two need   |
| frames                                           | not agree (for example ``ERR_COUNT`` 0 and then       |
|                                                  | ``STATUS[1]`` = 1). The four bits of ``STATUS``       |
|                                                  | always come from one edge.                            |
+--------------------------------------------------+-------------------------------------------------------+
| Error counted at a serving edge                  | It is in the value read from that refresh. An error   |
|                                                  | at the next edge is not, and appears at the next      |
|                                                  | refresh.                                              |
+--------------------------------------------------+-------------------------------------------------------+
| Read of ``ERR_COUNT`` as it reaches 0xFFFF       | A count from one edge, never a wrapped one. Errors at |
|                                                  | 0xFFFF change neither ``ERR_COUNT``, ``STATUS[1]``    |
|                                                  | nor ``ERR_TAG``.                                      |
+--------------------------------------------------+-------------------------------------------------------+
| Read of ``ERR_COUNT`` or ``ERR_TAG`` as a new    | No register clears on a read, so the error counts as  |
| error is counted                                 | usual.                                                |
+--------------------------------------------------+-------------------------------------------------------+
| Write to a read-only register or an unmapped     | The write is ignored and the ``clk`` domain updates   |
| address while the ``clk`` domain updates it      | the register as usual. The frame leaves marked done.  |
+--------------------------------------------------+-------------------------------------------------------+
| Write to ``ERR_CLEAR`` and an error at the       | The clear acts first and the error then counts.       |
| serving edge that carries the clear              | ``ERR_COUNT`` is 1, ``STATUS[1]`` is 1, ``ERR_TAG``   |
|                                                  | holds that atom's tag, and the refresh of that edge   |
|                                                  | shows these values.                                   |
+--------------------------------------------------+-------------------------------------------------------+
| Errors after a write to ``ERR_CLEAR`` and before | Removed by the clear.                                 |
| the serving edge that carries it                 |                                                       |
+--------------------------------------------------+-------------------------------------------------------+
| Write to ``ERR_CLEAR`` while ``ERR_COUNT`` is    | ``ERR_COUNT`` becomes 0, or 1 with an error at the    |
| 0xFFFF                                           | serving edge.                                         |
+--------------------------------------------------+-------------------------------------------------------+
| Write to ``ERR_CLEAR`` while a request is        | The clear waits for the next request, within the      |
| already raised                                   | bound of section 7.5.                                 |
+--------------------------------------------------+-------------------------------------------------------+
| Second write to ``ERR_CLEAR``                    | One clear if the flag of the first has not yet been   |
|                                                  | carried, and a second clear at a later serving edge   |
|                                                  | otherwise.                                            |
+--------------------------------------------------+-------------------------------------------------------+
| Read of ``ID`` or ``CONFIG`` during or after a   | The constant value.                                   |
| core reset                                       |                                                       |
+--------------------------------------------------+-------------------------------------------------------+
| Read of ``STATUS``, ``ERR_COUNT`` or ``ERR_TAG`` | The value that stood after a serving edge no later    |
| with its header sampled after ``rst_n`` falls    | than edge 3. It can include an error counted at edge  |
| and before edge max(N, 4) + 37                   | 2 or 3 for an atom whose force the reset dropped. It  |
|                                                  | does not yet show the reset, it is never torn, and it |
|                                                  | need not meet the bound of section 7.5.               |
+--------------------------------------------------+-------------------------------------------------------+
| The same, with its header sampled less than 16   | Either the value of the previous row or one that      |
| ``ring_clk`` periods after edge max(N, 4) + 37   | stood after the reset, with any errors counted since. |
+--------------------------------------------------+-------------------------------------------------------+
| Clear written before a core reset and not yet    | It acts at edge max(N, 4) + 37 or at the next         |
| acknowledged, or written during the reset or     | serving edge, as section 6.1 states, and removes      |
| its hold-off                                     | the errors counted after the reset before it acts.    |
+--------------------------------------------------+-------------------------------------------------------+
| Clear served just before a core reset            | It can act a second time at edge max(N, 4) + 37       |
|                                                  | (section 6.1).                                        |
+--------------------------------------------------+-------------------------------------------------------+
| Read of any register with its header sampled     | Dropped with the frame. The node forwards no byte     |
| from edge 1 after ``ring_rst_n`` falls to edge 2 | sampled at these edges (section 6.2).                 |
| after it rises                                   |                                                       |
+--------------------------------------------------+-------------------------------------------------------+
| Read of ``STATUS``, ``ERR_COUNT`` or ``ERR_TAG`` | 0 until the first refresh after the ring reset,       |
| after a ring reset alone                         | whatever the ``clk`` domain holds. A header sampled   |
|                                                  | 16 or more ``ring_clk`` periods after edge 1 of the   |
|                                                  | rise meets the bound of section 7.5.                  |
+--------------------------------------------------+-------------------------------------------------------+
| Frame in flight at a node's ring reset           | The frame is cut. Bytes already forwarded leave, and  |
|                                                  | the cut bytes arrive downstream as 0x00 (section      |
|                                                  | 6.2).                                                 |
+--------------------------------------------------+-------------------------------------------------------+
| Write to ``ERR_CLEAR`` just before a ring reset  | The clear acts if the request that carries it is      |
|                                                  | raised by edge 2 after ``ring_rst_n`` falls, and is   |
|                                                  | lost otherwise. This holds when no core reset or its  |
|                                                  | hold-off delays the request (next row).               |
+--------------------------------------------------+-------------------------------------------------------+
| Ring reset while a request that carries a clear  | The clear acts at that edge on ``ERR_COUNT`` and      |
| waits for edge max(N, 4) + 37 after a core       | ``STATUS[1]`` together if the ring reset withdraws    |
| reset                                            | the request and its flag after ``clk`` edge           |
|                                                  | max(N, 4) + 35, and is lost on both if they are       |
|                                                  | withdrawn before it. Withdrawn at about that edge,    |
|                                                  | either can happen.                                    |
+--------------------------------------------------+-------------------------------------------------------+

8 Requests that meet
====================

Each case in which two requests can meet on one address or resource is listed below with its
outcome.

+-----------------------------------------------+----------------------------------------------------+
| Case                                          | Outcome                                            |
+===============================================+====================================================+
| Both valids rise in one idle GATHER cycle     | The atom is accepted at edge A and the row at      |
|                                               | A + LATENCY + 1 (A + 23 at L = 2).                 |
+-----------------------------------------------+----------------------------------------------------+
| Both valids rise in one idle LOAD cycle       | The row is accepted at edge E and the atom at      |
|                                               | E + 5 at the earliest.                             |
+-----------------------------------------------+----------------------------------------------------+
| Both valids held high through a core reset    | The row goes first (section 6.1).                  |
+-----------------------------------------------+----------------------------------------------------+
| ``grid_valid`` while atoms are in flight      | No atom is accepted after that edge. The row is    |
|                                               | accepted after the change to LOAD. If              |
|                                               | ``grid_valid`` falls before the change, atoms are  |
|                                               | accepted again.                                    |
+-----------------------------------------------+----------------------------------------------------+
| ``atom_valid`` while rows arrive              | The atom waits for an edge at which ``grid_valid`` |
|                                               | is low, then for the last row to be written. It is |
|                                               | accepted 5 edges after the last row at the         |
|                                               | earliest.                                          |
+-----------------------------------------------+----------------------------------------------------+
| ``grid_valid`` again after ``grid_ready`` has | ``grid_ready`` stays low. The phase changes to     |
| fallen, with an atom waiting                  | GATHER, the atom is accepted first, and the row    |
|                                               | follows that atom's force (section 5).             |
+-----------------------------------------------+----------------------------------------------------+
| Two rows to one address                       | They are written in arrival order, and the later   |
|                                               | row wins.                                          |
+-----------------------------------------------+----------------------------------------------------+
| Read and write of one bank                    | Cannot occur, since the phases never overlap.      |
+-----------------------------------------------+----------------------------------------------------+
| A row, then an atom that reads it             | An atom accepted after the change to GATHER reads  |
|                                               | every row accepted before.                         |
+-----------------------------------------------+----------------------------------------------------+
| Two or more atoms in error                    | ``ERR_TAG`` keeps the first. ``ERR_COUNT`` counts  |
|                                               | each and saturates at 0xFFFF.                      |
+-----------------------------------------------+----------------------------------------------------+
| Several bad words in one atom                 | The atom counts once.                              |
+-----------------------------------------------+----------------------------------------------------+
| Frame bit set inside a frame                  | The cut frame is abandoned and the new one starts. |
+-----------------------------------------------+----------------------------------------------------+
| A ring access and a ``clk`` event on one      | As listed in section 7.6.                          |
| register                                      |                                                    |
+-----------------------------------------------+----------------------------------------------------+
