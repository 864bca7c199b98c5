Interface
=========

This document defines what you see at the ports and registers of ``pt_top``
and ``pt_tile``. It is the contract that the reference model (``model/``) and
the testbenches follow.

Timing is given in rising edges of ``clk_core``. An input is "at edge n" when
the design samples it at rising edge n, and an output is "at edge n" when it
is sampled at rising edge n, so it was launched by edge n-1.

``LANES`` is the number of evaluation lanes in each tile (planned 2, legal 1
to 4) and ``E = ceil(64/LANES)`` is the number of cycles that a tile needs for
one event (64, 32, 22 and 16).

Top-level ports
---------------

=====================  =====  ======  =========================================
Port                   Dir    Width   Description
=====================  =====  ======  =========================================
``clk_core``           in     1       core clock, 133 MHz (7.5 ns)
``rst_core_n``         in     1       core reset, active low, asynchronous
``clk_reg``            in     1       register port clock, 25 MHz (40 ns)
``rst_reg_n``          in     1       register port reset, active low,
                                      asynchronous
``seg_inner_valid``    in     1       inner superlayer word valid
``seg_inner_data``     in     32      inner superlayer segment word
``seg_middle_valid``   in     1       middle superlayer word valid
``seg_middle_data``    in     32      middle superlayer segment word
``seg_outer_valid``    in     1       outer superlayer word valid
``seg_outer_data``     in     32      outer superlayer segment word
``trk_valid``          out    1       track word valid
``trk_data``           out    32      track word
``reg_req``            in     1       register request
``reg_we``             in     1       write (1) or read (0)
``reg_addr``           in     16      word address
``reg_wdata``          in     32      write data
``reg_ack``            out    1       acknowledge, one ``clk_reg`` cycle
``reg_rdata``          out    32      read data, valid with ``reg_ack``
``scan_en``            in     1       scan shift enable
``scan_in``            in     17      scan chain inputs
``scan_out``           out    17      scan chain outputs
=====================  =====  ======  =========================================

The segment ports and ``trk_*`` are timed on ``clk_core``. ``reg_*`` are timed
on ``clk_reg``. In functional mode ``scan_en`` must be 0.

``clk_reg`` has a period of 40 ns within 5%, at any phase to ``clk_core``. It
may stop while no access is in progress (``reg_req`` low and the last
``reg_ack`` sampled), outside a reset.

Segment word
~~~~~~~~~~~~

=========  ======  ===========================================================
Bits       Field   Description
=========  ======  ===========================================================
[13:0]     phi     position in the sector frame, two's complement
[23:14]    slope   local slope, two's complement
[24]       lr      left-right ambiguity bit (carried, not used)
[28:25]    qual    quality, compared with the stream's ``QUAL_MIN`` field
[29]       valid   1 for a segment, 0 for an event separator
[31:30]    --      reserved, ignored
=========  ======  ===========================================================

A word is present on a stream when its ``seg_<layer>_valid`` is 1 at an edge.
A present word with bit 29 set is a segment. A present word with bit 29 clear
is an event separator and closes the current event on that stream. An empty
event is a separator alone. The streams have no backpressure, so every present
word is taken or dropped by a stated rule.

The drift cell of a segment is ``{~phi[13], phi[12:6]}`` of the raw word (the
top eight bits of phi in offset binary). The sector is the top two bits of the
drift cell, ``{~phi[13], phi[12]}``, and selects the tile (sector 0 is
``u_tile0``).

Input contract
~~~~~~~~~~~~~~

On each stream, consecutive separators are at least ``E`` edges apart. The
segment finders have fixed latency, so separators of one event arrive on the
three streams at fixed offsets, which the alignment depths remove.

Track word
~~~~~~~~~~

=========  ========  =========================================================
Bits       Field     Description
=========  ========  =========================================================
[9:0]      pt        pT code, bits [9:0] of the calibration entry
[21:10]    chi       chi of the triplet, unsigned
[23:22]    sector    sector (tile) of the candidate
[25:24]    middle    middle segment index (the seed)
[27:26]    inner     inner segment index
[29:28]    outer     outer segment index
[30]       --        0
[31]       track     1 if the word carries a candidate
=========  ========  =========================================================

Indices count the segments of one sector, layer and event that pass the
quality cut, in arrival order, from 0. A cut segment takes no index. For
example, with an inner threshold of 8, a sector 0 inner segment of quality 3
followed by one of quality 12 leaves the second one with inner index 0. A word
without a candidate is all zeros, with ``trk_valid`` still 1.

Tile ports
----------

All tile pins are on the north edge. Every data and control input is captured
by a register at the pins and every output comes from a register.
``clk_core``, ``rst_core_n``, ``scan_en`` and ``scan_in`` are exempt.

=====================  =====  ======  =========================================
Port                   Dir    Width   Description
=====================  =====  ======  =========================================
``clk_core``           in     1       core clock
``rst_core_n``         in     1       reset, active low, synchronous to
                                      ``clk_core``
``seg_inner_valid``    in     1       inner segment slot valid
``seg_inner_data``     in     24      corrected inner segment
``seg_middle_valid``   in     1       middle segment slot valid
``seg_middle_data``    in     24      corrected middle segment
``seg_outer_valid``    in     1       outer segment slot valid
``seg_outer_data``     in     24      corrected outer segment
``evt_close``          in     1       last cycle of the burst
``cand_valid``         out    1       candidate slot valid
``cand_data``          out    32      candidate word
``scan_en``            in     1       scan shift enable
``scan_in``            in     4       scan chain inputs
``scan_out``           out    4       scan chain outputs
=====================  =====  ======  =========================================

Corrected segment (``seg_<layer>_data``): phi in [13:0] and slope in [23:14],
both two's complement.

``cand_valid`` and ``cand_data`` are 0 from the edge after the first edge that
samples ``rst_core_n`` low, and a burst can start at the edge after the first
edge that samples it high.

Burst
~~~~~

An event reaches a tile as a burst of exactly four edges, ``T-3`` to ``T``,
with ``evt_close`` at edge ``T`` only. In burst edge ``k`` (0 to 3) each
``seg_<layer>_valid`` is 1 if the event holds segment ``k`` of that layer and
sector, and the data carries it. Unused slots have valid 0. The tile takes
each slot on its own valid, so a burst with an unused slot between used ones
gives the same candidates as one with the used slots packed at the front,
except for the segment indices. The same four
edges are used for every tile. Consecutive values of ``T`` are at least ``E``
edges apart. Outside a burst all valids and ``evt_close`` are 0.

Candidate word
~~~~~~~~~~~~~~

=========  ==========  =======================================================
Bits       Field       Description
=========  ==========  =======================================================
[11:0]     chi         minimum chi, unsigned
[23:12]    curvature   curvature of that triplet, two's complement
[25:24]    inner       inner segment index
[27:26]    outer       outer segment index
[28]       found       1 if the seed has at least one complete triplet
[31:29]    --          0
=========  ==========  =======================================================

For an event with ``evt_close`` at edge ``T``, the candidates of seeds 0, 1, 2
and 3 are at edges ``T + L``, ``T + L + 1``, ``T + L + 2`` and ``T + L + 3``
with ``cand_valid`` 1, where ``L = E + 14`` (46 at ``LANES = 2``). A seed
without a complete triplet gives an all-zero word. Outside these edges
``cand_valid`` and ``cand_data`` are 0.

Tile latency, from the last segment at the tile port to the last candidate,
is at most ``L + 3 + 3``, which is 52 edges at ``LANES = 2`` (limit 56).

Triplet arithmetic
------------------

The triplets of seed ``m`` are all pairs of a present inner segment ``i`` and
a present outer segment ``o``, with triplet index ``16*m + 4*i + o``. A
triplet with a missing member is skipped. With ``P`` the phi and ``S`` the
slope of the corrected segments, each triplet gives:

================  ============================================================
Quantity          Definition
================  ============================================================
weighted inner    ``ai = sat14(rnd(P_i * 115, 8))``
weighted outer    ``ao = sat14(rnd(P_o * 141, 8))``
sagitta           ``s = sat15(P_m - ai - ao)``
curvature         ``c = sat12(rnd(s * 45, 8))``
chord term        ``d = sat10(rnd((P_o - P_i) * 23, 10))``
predicted slope   ``p_L = sat10(d + sat10(rnd(c * B_L, 6)))``,
                  ``B = -37, 3, 41`` for inner, middle, outer
residual          ``r_L = S_L - p_L`` (11 bits)
square            ``q_L = satu16(rnd(r_L * r_L, 4))``
weighted square   ``w_L = satu12(rnd(q_L * C_L, 8))``,
                  ``C = 20, 32, 24`` for inner, middle, outer
chi               ``chi = satu12(w_I + w_M + w_O)``
================  ============================================================

``rnd(x, k)`` divides by ``2^k`` and rounds to nearest with ties away from
zero. ``satN`` clamps to N-bit two's complement and ``satuN`` to N-bit
unsigned. The constants are in ``rtl/pt_pkg.sv`` and ``model/ptmodel/arith.py``.

Each seed keeps the triplet with the lowest chi, and on equal chi the lowest
triplet index. A seed whose middle segment is absent, or that has no inner or
no outer segment, has no candidate.

Top-level data path
-------------------

Alignment and correction
~~~~~~~~~~~~~~~~~~~~~~~~

Each stream is delayed by its programmed depth ``D`` (1 to 255). A word at the
port at edge ``t`` enters the event logic at edge ``t + D + 6``, its "aligned
edge". The offset table entry of its drift cell is then added:
``phi' = sat14(phi + off_phi)`` and ``slope' = sat10(slope + off_slope)``.
Idle edges, cut segments and words before the fill mask ends do not take part
in any rule below.

Quality cut
~~~~~~~~~~~

``QUAL_MIN`` holds a 4-bit threshold for each stream. A segment whose ``qual``
field is below its stream's threshold is cut. It is stored in the alignment
buffer as an idle edge, so from then on the block treats it exactly as an edge
with ``seg_<layer>_valid`` at 0. Separators are never cut, whatever their
bits [28:25] hold.

A cut segment is therefore never sent to a tile and never counts towards the
four segments of its sector and layer. It never sets or counts ``ALIGN``,
``OVERFLOW`` or ``OVERRUN``, even when it arrives after its stream's
separator. An event whose segments are all cut is an empty event.

A segment is compared with the threshold in force as it enters the alignment
buffer. ``QUAL_MIN`` can change only while ``RUN`` is 0, and the fill mask
after a rise of ``RUN`` covers every word that was at the port before that
rise, so every segment that reaches the event logic was cut against the
current value. The cut adds no edge to any latency and does not change the
event spacing.

A threshold of 0 cuts nothing, because no quality is below it. With
``QUAL_MIN`` at 0, its reset value, the block therefore behaves exactly as
release 1.0 at every port, apart from accesses to ``0x000B``. Release 1.0 has
neither ``QUAL_MIN`` nor the cut. There, ``0x000B`` is an unmapped address,
and bits [28:25] of the segment word are not read.

Fill mask and start
~~~~~~~~~~~~~~~~~~~

Let ``R`` be the edge at which ``CTRL.RUN`` changes from 0 to 1, and ``Dmax``
the largest of the three depths. A word at the port at edge ``t`` on a stream
of depth ``D`` is masked if ``t < R + Dmax - D``, so the mask ends at the same
aligned edge, ``R + Dmax + 6``, on every stream. After the mask, each stream
discards its words up to and including its first separator. The first event
delivered is therefore the first one whose separator arrives after the mask on
every stream.

Events
~~~~~~

In the aligned streams, each stream has a flag that is set by its separator.
A word (segment or separator) on a stream whose flag is already set is
dropped and counted as an alignment error. The event closes at the aligned
edge ``C`` at which the last of the three flags is set, and the flags clear.
Segments of a sector beyond the fourth of a layer in one event are dropped and
counted as overflow.

An event is accepted if ``C`` is at least ``E`` edges after the close edge of
the previous accepted event since the last core reset, or if no event has been
accepted since that reset. A stop and restart of ``RUN`` does not restart the
spacing, so a tile never sees two closes less than ``E`` edges apart. Otherwise it
is dropped and counted as an overrun, and it never reaches a tile. The burst of
an accepted event ends at ``T = C + 5``.

Output
~~~~~~

For each accepted event, exactly eight track words are at edges
``C + 15 + L`` to ``C + 22 + L`` with ``trk_valid`` 1, ranks 0 to 7 in that
order. The 16 candidates are ranked by chi, ties to the lower candidate number
(sector times four plus seed), and absent candidates last. The pT code is
bits [9:0] of the calibration entry at address ``{~c[11], c[10:4]}`` of the
candidate's curvature. Outside these edges ``trk_valid`` and ``trk_data`` are
0.

The block latency, from the separator that closes an event at the port to the
first track word, is therefore ``D + E + 35`` edges, with ``D`` the depth of
the stream that delivered that separator. At ``LANES = 2`` this is
``D + 67``.

Stopping
~~~~~~~~

Writing ``CTRL.RUN`` to 0 at edge ``S`` discards the event that is still
loading: no event closes after ``S``. Accepted events drain and give their
eight words. ``STATUS.BUSY`` is 1 after edge ``C`` of an accepted event until edge
``C + 22 + L``, when its last track word leaves, and 0 otherwise.

Register port
-------------

Protocol
~~~~~~~~

The port is a four-phase handshake on ``clk_reg``.

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` and holds them until it samples ``reg_ack``.
2. The block raises ``reg_ack`` for exactly one ``clk_reg`` cycle, with
   ``reg_rdata`` valid in that cycle (0 for a write).
3. The master lowers ``reg_req`` after it samples ``reg_ack``. The block takes
   a new request only after it has sampled ``reg_req`` low.

The port takes a request at the first ``clk_reg`` edge that samples
``reg_req`` high, but not before it has seen the core side drop the previous
acknowledge, which can take until the third edge after the master samples
``reg_ack``. The access executes in the core domain, 3 to 10 ``clk_core``
edges after the port takes the request (two synchronizer stages and the
execution register), or later while it is held under `Access rules (RWT)`_.
A request that is raised while either domain is in reset is held by the
master and executed once both have left reset. The port carries one access at
a time.

The core side acknowledges at the edge at which the access executes, a table
access three edges later. The master samples ``reg_ack`` at the fourth
``clk_reg`` edge after that edge, or at the fifth when the first of them comes
less than one and a half ``clk_core`` periods after it.

Register map
~~~~~~~~~~~~

=================  =========  ====  ==========================================
Address            Name       Acc   Description
=================  =========  ====  ==========================================
``0x0000``         ID         RO    ``0x5054_01NN``, NN = ``LANES``
``0x0001``         CTRL       RW    [0] RUN
``0x0002``         STATUS     mix   see below
``0x0004``         EVENTS     RC    accepted events
``0x0005``         OVERRUNS   RC    events dropped for overrun
``0x0006``         ALIGNS     RC    words dropped as alignment errors
``0x0007``         OVERFLOWS  RC    segments dropped beyond four
``0x0008``         DEPTH_IN   RWT   [7:0] inner alignment depth, reset 1
``0x0009``         DEPTH_MID  RWT   [7:0] middle alignment depth, reset 1
``0x000A``         DEPTH_OUT  RWT   [7:0] outer alignment depth, reset 1
``0x000B``         QUAL_MIN   RWT   [3:0] inner, [11:8] middle and [19:16]
                                    outer quality threshold, reset 0
``0x0100-0x01FF``  OFS_IN     RWT   inner offset table, by drift cell
``0x0200-0x02FF``  OFS_MID    RWT   middle offset table
``0x0300-0x03FF``  OFS_OUT    RWT   outer offset table
``0x0400-0x04FF``  CAL        RWT   calibration table, by curvature address
=================  =========  ====  ==========================================

Every other address reads 0 and ignores writes. Unused register bits read 0.
No read has a side effect. A read returns the register as it was before its
execution edge.

The counters are 16 bits wide and saturate at ``0xFFFF``. A write of any value
clears a counter (RC). The counters and the ALIGN, OVERRUN and OVERFLOW flags
count the words and closes whose aligned edge comes while ``RUN`` is 1. They
change one edge after the aligned edge of the word or close that causes them.
A clear or write-one-to-clear that executes at the edge at which an increment
or a flag set takes effect wins, so the register reads 0.

STATUS:

=====  ==========  ====  =====================================================
Bit    Name        Acc   Description
=====  ==========  ====  =====================================================
0      BUSY        RO    an accepted event has not yet left
1      ALIGN       W1C   an alignment error occurred
2      OVERRUN     W1C   an event was dropped for overrun
3      OVERFLOW    W1C   a segment was dropped beyond four
4      CONFIG      W1C   a table, depth or ``QUAL_MIN`` access met
                         ``RUN`` = 1, or a depth of 0 was written
=====  ==========  ====  =====================================================

Offset table entry: phi offset in [13:0] and slope offset in [23:14], two's
complement. Bits [31:24] are stored and read back but not used. Calibration
entry: pT code in [9:0]. Bits [31:10] are stored and read back but not used.
Table contents are not cleared by a reset, so every entry that traffic uses
must be written after power-up.

Access rules (RWT)
~~~~~~~~~~~~~~~~~~

Tables, depths and ``QUAL_MIN`` can be written and read only while ``RUN``
is 0.

==============================  =============================================
Case                            Outcome
==============================  =============================================
``RUN`` = 1                     acknowledged, no effect, reads 0, sets
                                ``STATUS.CONFIG``
``RUN`` = 0, ``BUSY`` = 1       held without acknowledge, executed at the
                                first edge at which ``BUSY`` reads 0
``RUN`` = 0, ``BUSY`` = 0       executed
depth write of 0                acknowledged, depth unchanged, sets
                                ``STATUS.CONFIG``
==============================  =============================================

The rule for a write of 0 applies to the depths only. ``QUAL_MIN`` takes any
value, and a write of 0, or of a value with some fields at 0, is executed
like any other and sets no flag.

Because table accesses wait for ``BUSY`` and the feeders read the offset
tables only while ``RUN`` is 1, a register access never meets a functional
access of the same SRAM. The two ports of an alignment buffer address
different words in every cycle, because the read address is the write
address minus a depth of 1 to 255.

Writing ``CTRL.RUN`` to 1 while it is 1 changes nothing. Writing it to 1
while it is 0 starts the fill mask.

Resets
------

==============  ===============================  ==============================
Reset           Minimum length                   Clears
==============  ===============================  ==============================
``rst_core_n``  4 ``clk_core`` cycles (30 ns)    data path, tiles, register
                                                 file, counters, flags, fill
                                                 state, core side of the port
``rst_reg_n``   4 ``clk_reg`` cycles (160 ns)    port side of the handshake
==============  ===============================  ==============================

Each reset port clears its two-stage synchronizer asynchronously. After a
reset, the edges of its domain are counted from edge 1, the first edge that
samples the reset port high. That is the first edge after the rise, or the
second when the rise falls within the recovery time of the first.

The core's synchronizer output is distributed by a tree of plain registers,
three deep, in which every leaf is at the same depth. The core logic therefore
enters reset three edges after ``rst_core_n`` falls and leaves it in one edge,
at edge 5. The tile's ``rst_core_n`` pin is driven by the second level of the
top's tree, and the tile adds the third (section `Tile ports`_).

The port side is reset straight from its synchronizer. It enters reset when
``rst_reg_n`` falls and, counting ``clk_reg`` edges in the same way, leaves it
at edge 2 and takes a request from edge 3.

SRAM contents are kept. Both clocks must run during a reset.

A core reset alone ends all events in flight and sets ``RUN`` to 0. From the
fourth edge after ``rst_core_n`` falls ``trk_valid`` is 0, and from the fifth
``trk_data`` is 0, until the first track word of an event accepted after the
reset.

An access that the core had not acknowledged when ``rst_core_n`` falls
executes after the core leaves reset. When the port has taken the request
before edge 5, whether before the reset or during it, the access executes at
edge 10, so a written register holds its new value from edge 10 (a write of
``CTRL.RUN`` gives ``R`` = 10 in the fill mask rule). The core side
acknowledges at edge 10 (edge 13 for a table access), and the master samples
``reg_ack`` at the fourth or fifth ``clk_reg`` edge after it, as given under
`Protocol`_.

An access whose ``reg_ack`` the master has not sampled when ``rst_core_n``
falls can execute again at edge 10, even if it executed before the reset. No
access has a side effect that a repeat changes, but a write that executes
again is in force after the reset, so a write of ``CTRL.RUN`` to 1 can leave
``RUN`` at 1 after a core reset.

A register reset alone abandons the access in progress without an
acknowledge. It may or may not have executed. The port takes its next request
only after the core side has returned to idle.

Scan
----

In scan shift (``scan_en`` = 1), both clocks run at 40 ns, every flip-flop
shifts, internal resets are held inactive and SRAM enables are off. Chain
``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 are in
``clk_core``. Each enters a tile chain first, chain ``k mod 4`` of tile
``k div 4`` (``u_tile0`` for chains 0 to 3), and then passes through
flip-flops of the top to ``scan_out[k]``. Chain 16 holds the ``clk_reg``
flip-flops and passes through no tile. The tile has four chains, from
``scan_in[j]`` to ``scan_out[j]``. The chains are stitched in the layout
flow. In the RTL they are not stitched, and ``scan_out`` is 0 at both levels.
The *Integration notes*, section Scan, give the length of every chain.
