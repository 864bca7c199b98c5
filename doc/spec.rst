Momentum stage specification
============================

The momentum stage estimates the transverse momentum of track candidates for
the Level-1 track trigger of a drift chamber. It takes the segments that the
segment finders report in the inner, middle and outer superlayers, aligns the
three streams in time and corrects every segment with an offset for its drift
cell. From release 1.1 on, it can drop segments whose quality is below a
programmed threshold for their superlayer. In each of four phi sectors it then
forms every inner, middle and outer triplet. For each middle segment it keeps
the triplet with the lowest chi, maps its curvature to a pT code, and sends
the best eight of the sixteen candidates to the track merger.

The trigger uses 16 of these ASICs, and each covers four phi sectors. This
block is the whole momentum stage of one ASIC. Its latency is the programmed
alignment depth plus a constant, the same for every event.

The ports, word formats, arithmetic, cycle timing and register map are defined
in the document *Interface*, which is binding. This specification describes
how the block meets it and does not repeat it.

Levels and hierarchy
--------------------

The block is hardened at two levels. ``pt_tile`` evaluates one phi sector. It
is hardened once and placed four times in ``pt_top`` as ``u_tile0`` to
``u_tile3``, where ``u_tileN`` serves sector N. ``pt_top`` contains everything
else. The sign-off limits use these names, so they must be kept.

=====================  ======  =====  ==========================================
Unit                   Level   Count  Contents
=====================  ======  =====  ==========================================
feeder                 top     3      input register, quality cut, alignment
                                      buffer, offset table, correction
holding registers      top     4      sector select and four slots per layer,
                                      one set above each tile
event sequencer        top     1      event close, overrun check, burst timing
output stage           top     1      ranking, calibration table, track output
register block         top     1      port handshake, register file, table
                                      access
tile                   tile    4      slot and evaluation banks, ``LANES`` lanes, four
                                      seed trackers, candidate registers
=====================  ======  =====  ==========================================

Clocks, resets and modes
------------------------

============  =========  ======  ==============================================
Clock         Frequency  Period  Drives
============  =========  ======  ==============================================
``clk_core``  133 MHz    7.5 ns  data path, all SRAMs, register file, core side
                                 of the register port
``clk_reg``   25 MHz     40 ns   port side of the register handshake
============  =========  ======  ==============================================

The two clocks are asynchronous, and *Interface*, section Top-level ports,
gives the tolerance of ``clk_reg``. The register port is the only crossing
between them. Its request and acknowledge pass through two-flop synchronizers,
and the address and data buses are held stable while they are qualified, so
they cross without synchronizers.

Each clock has its own active-low reset (``rst_core_n``, ``rst_reg_n``), which
clears a two-flop synchronizer in its own domain asynchronously. In the core
domain a reset distribution tree of plain registers, three levels deep,
carries the synchronizer output to the logic. Every leaf of the tree is at the
same depth, so the whole domain enters and leaves reset on one edge. The tree
is sized below in `Fanout and reset tree`_. The port side of the register
handshake has few reset pins and is reset straight from its synchronizer.
Registers whose data is qualified by a valid bit carry no reset. The reset
timing, what each reset clears and its minimum length are given in
*Interface*, section Resets.

===============  ===========  =========================  ===============================
Mode             ``scan_en``  Clocks                     Behaviour
===============  ===========  =========================  ===============================
``func``         0            ``clk_core`` 7.5 ns,       normal operation
                              ``clk_reg`` 40 ns
``scan``         1            both 40 ns                 shift through every flip-flop
``scan_enable``  timed        both 40 ns                 change of ``scan_en`` between
                                                         shift and capture
===============  ===========  =========================  ===============================

``func`` and ``scan`` are the operating modes. ``scan_enable`` is a timing
mode only: ``scan_en`` is an input with the port budget of the shift mode
instead of a constant, so that setup and hold are checked from the port to
every scan enable, clock-gate test enable, reset hold-off gate and SRAM enable
gate that it reaches, at both levels.

Every flip-flop is a mux-D scan flip-flop. Clock gates are the kit's
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the test enable on
``scan_en``. While ``scan_en`` is 1 the internal resets are held inactive and
the SRAM memory enables are forced off. A shift therefore neither resets the
logic nor writes the tables.

Units and pipeline
------------------

Feeder
~~~~~~

There is one feeder for each superlayer. The segment word is captured by a
register at the west pins and written every cycle into the alignment buffer, a
two-port 256x32 SRAM, at a wrapping pointer. The read address is the pointer
minus the programmed depth. The port valid is stored in a reserved bit of each
word, so an idle cycle is never mistaken for a separator.

The quality cut of release 1.1 acts on that stored valid bit. The quality
field (bits [28:25]) is captured at the west pins beside the other fields,
with no logic in front of it. A segment whose quality is below the feeder's
threshold from ``QUAL_MIN`` is written with the stored valid at 0, exactly as
an idle cycle. A separator keeps its valid. Everything behind the buffer
therefore works as in release 1.0 and never sees a cut segment, so a cut
segment cannot take a holding slot, count as an overflow or an alignment
error, or take a segment index.

SRAM contents are random after power-up, so after a core reset or a rise of
``RUN`` one common fill count masks all three outputs until the deepest buffer
has been filled. The mask ends on the same aligned edge for every stream.
Each stream then discards its words up to and including its first separator,
so the first event is whole and the same on all three streams.

The drift cell of each aligned word addresses the offset table, and the offsets
are added to phi and slope with saturation. A word takes six edges from the
port to its aligned edge in addition to its depth.

The offset table is read only while ``RUN`` is 1 and the word leaving the
alignment buffer is a present segment, and for every register access to the
table. Idle cycles and separators leave the macro off. In the workload an event
of 32 cycles carries about 8 segments on each stream. Read on every cycle, as
before release 1.2, the three tables took 10.44 mW of the released block's
workload power. On a cycle without a read the macro keeps its last read data, so the entry register
takes a stale entry and the corrected word of a separator or an idle cycle is
formed from it. That word is never used, because the holding registers take
the data of valid segments only, and the register block takes the table read
data only after its own read of the table.

Holding registers
~~~~~~~~~~~~~~~~~

One set of holding registers sits above each tile in the distribution band. It
takes the corrected segments of its sector, keeps the first four of each layer
in an event, drops and counts the rest, and holds the event until it closes.

Event sequencer
~~~~~~~~~~~~~~~

An event closes when all three aligned streams have delivered its separator.
A word that arrives on a stream after its separator, before the event closes,
is dropped and counted as an alignment error. A tile needs
``E = ceil(64/LANES)`` cycles for an event, so an event that closes fewer than
``E`` edges after the last accepted event is dropped in the top as an overrun
and never reaches a tile. For an accepted
event the holding registers send every tile a burst of exactly four slots on
the same four edges, with unused slots invalid and ``evt_close`` on the
fourth. Because the burst length never varies, the tile sees closes at least
``E`` edges apart, and the latency does not depend on the number of segments.

When ``RUN`` is cleared, the event that is still loading is discarded and
accepted events drain. ``STATUS.BUSY`` covers only accepted events, so it
always falls within a bounded time.

Tile
~~~~

The tile captures each burst slot at its pins. Three slot registers per layer
hold slots 0 to 2 behind the pin registers, which hold slot 3 when
``evt_close`` arrives. At the next edge all twelve segments move into the
evaluation bank, which the lanes read while the next burst arrives. Slots keep
their burst position, so a burst with an unused slot between used ones is
evaluated slot by slot. The 64 triplets are indexed ``16*m + 4*i + o``
(middle, inner and outer slot). In cycle ``t`` of an event, lane ``l`` serves
middle seed ``(t + l) mod 4``. Two lanes never serve the same seed in one
cycle, so each seed's running minimum receives at most one result per cycle,
and its compare and update fits in one cycle for every value of ``LANES``.
Each seed takes its sixteen triplets in index order and updates only on a
strictly lower chi, so a tie keeps the lower index. Triplets with a missing
member are skipped.

The registers of lane stage N are named ``s<N>_`` followed by the quantity.
Every product is rounded to nearest with ties away from zero, then saturated.
The rounding term is folded into the adder of the product. The constants are
fixed in ``rtl/pt_pkg.sv``. Each stage register is clock-gated by its valid
bit.

=====  ========================================================================
Stage  Work
=====  ========================================================================
1      operand select from one-hot pre-decoded selects (a 4-way mux per lane)
2      weighted inner and outer positions, outer minus inner span
3      sagitta, chord term
4      curvature
5      curvature term of each predicted slope
6      three predicted slopes
7      three residual magnitudes
8      partial squares (high, low and cross products)
9      three rounded squares
10     three weighted squares
11     chi, saturated to 12 bits unsigned
=====  ========================================================================

The seed tracker takes the chi of stage 11 and keeps the running minimum.

After the last triplet the four candidates leave one per cycle in seed order.

Output stage
~~~~~~~~~~~~

The output stage collects the 16 candidates and ranks them by chi. Ties go to
the lower candidate number (tile times four plus seed), and absent candidates
go last. For ranks 0 to 7 it reads the calibration table at the address given
by the curvature and sends one track word per cycle. Every accepted event gives
exactly eight words on consecutive cycles.

Register block
~~~~~~~~~~~~~~

The port side runs the four-phase handshake on ``clk_reg`` and passes the
request to the core side, where the access executes. The register file, the
counters, the depths, ``QUAL_MIN`` and the table access logic are in
``clk_core``. Tables and depths are accessed only while ``RUN`` is 0. An
access with ``RUN`` 0 and ``BUSY`` 1 is held without acknowledge and executes
at the first edge at which ``BUSY`` reads 0, so a register access never meets
a functional read of the same SRAM. No register has a side effect on read, so a read or clear that a
core reset causes to execute twice is harmless. A repeated write is in force
after the reset (*Interface*, section Resets).

``QUAL_MIN`` (release 1.1) holds three 4-bit thresholds, one for each feeder.
It is decoded and read back like the depths and follows the same ``RUN`` and
``BUSY`` rules, so it never changes while segments flow. Unlike a depth it
accepts 0, in a field or in the whole register, because 0 is how you turn the
cut off.

Memories
--------

=================  =====  ===================================  ===============
Use                Count  Macro                                Size (um)
=================  =====  ===================================  ===============
alignment buffer   3      ``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.83 x 136.97
offset table       3      ``RM_IHPSG13_1P_256x32_c2_bm_bist``  416.64 x 118.78
calibration table  1      ``RM_IHPSG13_1P_256x32_c2_bm_bist``  416.64 x 118.78
=================  =====  ===================================  ===============

Every SRAM is clocked by ``clk_core`` and sits behind the ``sram_2p_256x32`` or
``sram_1p_256x32`` wrapper. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST
inputs to 0. At the slow corner the kit's Liberty tables give 5.0 to 5.6 ns
from clock to read data, so read data goes straight into a register placed at
the macro pins, with no logic before it. The two ports of an alignment buffer
never address the same word in one cycle, because the depth is 1 to 255.

Sizing
------

Planned figures
~~~~~~~~~~~~~~~

The first estimates were made before any synthesis. The corrected planned
sizes replace them from the first synthesis at ``LANES = 2`` on, and
sign-off's size check allows 1.5 times the corrected sizes. The derivations
below use the corrected values and are redone when they change.

============================  ==============  ==============  ==========================
Figure                        First estimate  Corrected plan  Source of the correction
============================  ==============  ==============  ==========================
``LANES``                     2               2               tile bench at 1 to 4 lanes
tile cells, with scan         17,000          14,300          first tile synthesis, 14,261
top logic cells, with scan    13,000          16,600          first top synthesis, 16,582
average cell area             19 um2          19 um2          planned
core reset pins, all levels   1,900           1,900           planned
============================  ==============  ==============  ==========================

Lanes and cycles per event
~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``evt_close`` at edge ``T``, the first candidate leaves at ``T + L``
with ``L = E + 14``. One edge goes to the evaluation bank load, ``E`` to the
enumeration, ten to lane stages 2 to 11, one to the running minimum, one to
the candidate register and one to the output. The other three candidates
follow on the next three edges. The last real segment of an event can be in
the first burst slot, three edges before ``T``, so the tile latency is at
most ``L + 6``.

=========  =====  =====  ============  =======================
``LANES``  ``E``  ``L``  ``L + 6``     Within the limit of 56
=========  =====  =====  ============  =======================
1          64     78     84            no
2          32     46     52            yes, 4 cycles spare
3          22     36     42            yes
4          16     30     36            yes
=========  =====  =====  ============  =======================

``LANES = 1`` cannot meet the limit. ``LANES = 2`` is the smallest value that
does, and it gives the required event period of 32 cycles (240 ns). The first
synthesis sets ``LANES`` to the value among 2, 3 and 4 whose tile is nearest
17,000 cells. The RTL, the model and the tile bench accept every value from 1
to 4.

The block latency in *Interface*, section Output, splits as follows.

===========================================  ===============
Step                                         Edges
===========================================  ===============
closing separator to close edge ``C``        ``D + 6``
``C`` to end of burst ``T``                  5
end of burst to first candidate              ``L = E + 14``
first candidate to first track word          10
total, separator to first track word         ``D + E + 35``
===========================================  ===============

The ten edges of the output stage cover the last three candidates, the
ranking, and the calibration read with its capture register.

Area
~~~~

A tile has 17,000 cells x 19 um2 = 323,000 um2 of cells. At the starting
utilization of 58% its core needs 323,000 / 0.58 = 557,000 um2, which at 1.8:1
is about 556 x 1,001 um. The first cut rounds this up to a tile of about
580 x 1,040 um, leaving about 12 to 20 um on each side for the pins and the
edge of the grid. The core then has about 268 rows of 3.78 um.

The tile row is 4 x 580 um plus three channels of 30 um, which is 2,410 um
wide and 1,040 um tall. The top needs room for 13,000 x 19 = 247,000 um2 of
cells and 486,800 um2 of SRAM (3 x 96,270 plus 4 x 49,490). At the starting
utilization of 52% that is 1,411,000 um2 outside the tile row. With a core
width of 2,520 um the two ends of the tile row (55 um each) give 114,400 um2,
so the band above the tiles must be (1,411,000 - 114,400) / 2,520 = 515 um
tall. The first cut takes 520 um, which gives a top core of about
2,520 x 1,560 um (1.6:1). Its utilization, cells plus SRAMs over the core less
the tile row, is 733,800 / (3,931,200 - 2,506,400) = 51.5%.

These are the planned outlines. The outlines that the flow built are given
under `Floorplan`_.

Fanout and reset tree
~~~~~~~~~~~~~~~~~~~~~

No register may drive more than 24 loads, counted through buffers and
inverters on the placed database. Buffering alone therefore never fixes a high
fanout, and the register must be cloned.

Each feeder output bit loads four holding-register sets of four slots, which
is 16 loads. A bank register bit loads one operand mux in each lane, at most
four loads. A one-hot select bit gates one 24-bit segment into one lane
operand, which is 24 loads and exactly the limit, so no select register is
shared between lanes or operands.

The core reset reaches about 1,900 pins, which need at least 80 leaf
registers (1,900 / 24, rounded up). The tree has a first level driven by the
synchronizer, a second level, and the leaves as the third level. Each tile's
``rst_core_n`` pin is driven by a second-level register of the top, and the
tile's own leaf registers form the third level behind that pin. One tile can
therefore have at most 24 x 24 = 576 reset pins. Beyond that it would need a
fourth level, and its logic would leave reset one edge after the rest of the
domain. The top's own leaves hang from further second-level registers, and the
three levels can reach up to 24 x 24 x 24 = 13,824 leaf registers, far more
than needed.

Floorplan
---------

The outlines, positions and measured figures in this section are from the
release run, read from its placed and routed databases and reports. The flow
sizes each core from the synthesized cells at the starting utilization, so
both levels came out smaller than the first cut under `Area`_.

Those are release 1.0's figures. Release 1.2 derives both outlines again from
its smaller cell area (section Release 1.2): the top die is 2,529.12 x
1,481.76 um and the tile die 522.24 x 941.22 um. The macros and tiles keep
their arrangement, with the SRAMs 64.26 um lower, and the *Integration
notes* give the pins and supply straps as built in release 1.2.

Top
~~~

The top die is 2,529.12 x 1,546.02 um (1.64:1). Its core is
2,509.92 x 1,530.90 um, inside margins of 9.60 um at the west and east and
7.56 um at the north and south. The tiles sit in a row along the south edge
of the core, and the band above them is 563 um tall. From the north edge down,
the die holds:

====================  ======================  =====================================
Band                  Height in the die (um)  Contents
====================  ======================  =====================================
alignment buffers     1,398.60 to 1,535.57    inner at the west, then middle and
                                              outer, pins facing south
feeder logic          1,267.90 to 1,398.60    input registers, fill mask, offset
                                              add
SRAM tables           1,149.12 to 1,267.90    each offset table under its buffer,
                                              pins facing north, calibration table
                                              at the east end, pins facing south
distribution band     975.24 to 1,149.12      holding registers above each tile,
                                              event sequencer, output stage at the
                                              east end
tile row              7.56 to 975.24          ``u_tile0`` at the west to
                                              ``u_tile3`` at the east
====================  ======================  =====================================

The feeder logic lies between the buffer pins and the table pins, so both
macros of a feeder face it. Its band is 130.70 um tall, of which 110.54 um is
clear of the SRAM halos. The distribution band is 158.76 um tall clear of the
halos, against about 130 um in the plan.

============================================  ==================  ===========  ===========
Macro                                         Lower left (um)     Orientation  Pins facing
============================================  ==================  ===========  ===========
``gen_feeder[0].u_feeder.u_buffer.u_macro``   39.84, 1,398.60     R0           south
``gen_feeder[1].u_feeder.u_buffer.u_macro``   843.36, 1,398.60    R0           south
``gen_feeder[2].u_feeder.u_buffer.u_macro``   1,646.88, 1,398.60  R0           south
``gen_feeder[0].u_feeder.u_offsets.u_macro``  39.84, 1,149.12     MX           north
``gen_feeder[1].u_feeder.u_offsets.u_macro``  843.36, 1,149.12    MX           north
``gen_feeder[2].u_feeder.u_offsets.u_macro``  1,646.88, 1,149.12  MX           north
``u_output.u_cal.u_macro``                    2,102.88, 1,149.12  R0           south
``u_tile0``                                   146.88, 7.56        R0           north
``u_tile1``                                   713.28, 7.56        R0           north
``u_tile2``                                   1,279.68, 7.56      R0           north
``u_tile3``                                   1,846.08, 7.56      R0           north
============================================  ==================  ===========  ===========

The alignment buffers start 30.24 um from the west edge of the core and are
100.69 um apart. These two gaps hold the north pins. The calibration table
ends at the east edge of the core, 169.81 um beyond the outer buffer. The tile
row is 2,235.84 um wide and centred, which leaves 137 um of core for standard
cells at each end.

The plan gave no keep-outs beyond the channels. The build adds the following,
and ``scripts/check_floorplan.tcl`` counted 12 keep-outs with no violation on
the placed top.

============================  ==================================================
Keep-out                      As built
============================  ==================================================
SRAM halo                     10.08 um on every side of each SRAM, a placement
                              blockage with the rows cut
tile halo                     5.04 um on every side of each tile
tile row                      a placement blockage over the four tiles, the
                              channels and a 5.04 um strip above them, with no
                              rows
channels between tiles        29.76 um (62 sites), against the specification's
                              maximum of 30 um
============================  ==================================================

The channels hold no cells, and they carry no signals, because every tile pin
faces north. In the routed top of the release run no signal wire runs below
the top edge of the tile row. The placed utilization, cells plus SRAMs over
the core less the tile row, is 52.6% against the starting 52%.

==============  =====  =============  ===========================================
Pins            Count  Edge, layer    Position (um)
==============  =====  =============  ===========================================
segment inputs  99     west, Metal3   y = 1,278.48 to 1,388.52, beside the feeder
                                      logic
track output    33     east, Metal3   y = 980.28 to 1,007.16, just above the tile
                                      row
west gap        69     north, Metal4  x = 744.96 to 840.96, between the inner and
                                      middle buffers
east gap        53     north, Metal4  x = 1,548.48 to 1,598.40, between the middle
                                      and outer buffers
==============  =====  =============  ===========================================

The west gap holds ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_in``,
``scan_out`` and ``reg_wdata``. The east gap holds ``clk_reg``,
``rst_reg_n`` and the rest of the register port.

Within each group the north pins are 0.96 um apart (two Metal4 tracks). The
plan spread them about 1.6 um apart over the whole gap. The south edge has no
pins.

Tile
~~~~

The tile die is 536.64 x 967.68 um (1.80:1), with a core of
517.44 x 952.56 um inside the same margins as the top. The first cut was about
580 x 1,040 um. The placed utilization is 59.1% against the starting 58%. The
tile has no keep-outs.

Every pin is on the north edge, on Metal4. The 83 inputs sit in the middle of
the edge and the 37 outputs at the ends.

===================================  =====  ======================
Pins                                 Count  x along the edge (um)
===================================  =====  ======================
inputs other than ``scan_in``        79     193.92 to 343.68
``scan_in``                          4      422.40 to 428.16
``cand_valid``, ``cand_data[15:0]``  17     48.00 to 78.72
``cand_data[31:16]``, ``scan_out``   20     456.96 to 493.44
===================================  =====  ======================

The clock pin is at x = 343.68 um, 75 um east of the middle of the edge. The
banks and the pre-decoded selects sit at the north, and the lanes run south
from them as side-by-side columns. The trackers and the candidate registers
sit back at the north beside their pins.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

=====  ================  ====================================  =========================
Level  Signal routing    Grid                                  Supply pins
=====  ================  ====================================  =========================
tile   Metal2 to Metal4  Metal1 rails, Metal5 straps, Metal4   Metal5 straps, 128 shapes
                         pads, Metal4 and Metal5 ring          of ``VDD`` and 129 of
                                                               ``VSS``
top    Metal2 to Metal5  Metal1 rails, TopMetal1, TopMetal2,   TopMetal2 straps, 20 of
                         Metal5 over the SRAMs                 ``VDD`` and 21 of ``VSS``
=====  ================  ====================================  =========================

Metal1 carries only the rails and the cell pins at both levels. Metal5 runs in
the same direction as the Metal1 rails. In the tile, a Metal5 strap 1.80 um
wide therefore lies directly over every rail and runs across the core into a
ring of Metal5 and Metal4 (1.20 um) in the core margin. A strap beside the
rails would reach them only where a stack happens to land, which leaves most
rows unconnected. The straps are tied down by via stacks that stand on short
Metal4 pads 0.84 um wide, in upright columns every 15.36 um that alternate
between the supplies. That leaves Metal2 to Metal4 routable between the
columns.

In the top, TopMetal1 runs upright and TopMetal2 east to west, both 2.20 um
wide with each supply every 75.60 um. Via stacks tie the Metal1 rails to
TopMetal1. Over the tiles, TopMetal1 lands on the tiles' Metal5 straps and is
the only upright conductor. The TopMetal2 straps span the core and are the
top's supply pins. Metal5 stripes 2.00 um wide, each supply every 20 um, cross
the SRAMs' upright Metal4 supply pins and meet TopMetal1.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The tile has 1.5% and the top has 1.5%. The sign-off ``ir``
check of the release run measured the drops below. It is static, at the
typical corner (1.20 V), with the power of the workload run and ideal supplies
at the level's own supply pins. The top's analysis counts each tile as the
12.47 mW of the tile's own run.

=====  ======  ===========  =========  ==================================
Level  Rail    Drop         Limit      Worst point
=====  ======  ===========  =========  ==================================
tile   VDD     0.068%,      1.5%       ``clkbuf_leaf_7_clk_core_regs``
               0.81 mV
tile   VSS     0.060%,      1.5%       ``pin_diode_55``
               0.72 mV
top    VDD     0.172%,      1.5%       ``hold9288``
               2.06 mV
top    VSS     0.153%,      1.5%       ``hold9466``
               1.83 mV
=====  ======  ===========  =========  ==================================

Added up, the worst drops are 0.24% on ``VDD`` and 0.21% on ``VSS``, against
the limit of 3%.

Clock
~~~~~

``clk_core`` enters in the west gap of the north edge, with the core reset
and the scan pins. The plan put it in the gap nearest the centre, which is the
east gap. The top's tree is built by the tree builder in
``flow/cts_pt_top.tcl`` in three parts:

- The macro tree drives the clock pins of the four tiles and the 59 clock
  gates of the top (48 slot gates and 4 burst gates of the holding registers,
  and the capture, compare, head and rank gates of the output stage). Its
  sinks are clustered by four within 100 um. The registers behind each gate
  have a tree of their own.
- The register tree (``clk_core_regs``) drives the registers of the top that
  no gate clocks. The builder delays it by the insertion delay of the tile's
  Liberty view, so that the registers of both levels are clocked together.
- Each SRAM has a ``sg13g2_buf_4`` of its own. The SRAM clock pins are taken
  off the clock before the tree is built, because the builder would put them
  on the macro tree, far from the capture registers at their pins. Each
  buffer is then placed at the driver of the nearest leaf net of the register
  tree and fed from that driver's input, so it stands level with the leaf
  buffers.

The tile's tree is built by the same builder (``flow/cts.tcl``). At both
levels the builder leaves out dummy loads and gives every stage a
``sg13g2_buf_8``. ``flow/clock_sizing.tcl`` then sizes and balances the tree
in four steps, all measured at the slow corner on placement estimates:

1. A group of registers that hangs on a trunk stage gets a leaf buffer of its
   own, so that it is clocked one stage later like its neighbours.
2. The trunk stages keep ``sg13g2_buf_8``. Every leaf starts at
   ``sg13g2_buf_2`` and steps up a size while its registers are more than
   15 ps later than the median leaf of their branch, or down while they are
   more than 30 ps earlier. A leaf never steps back the way it came. A late
   leaf already at ``sg13g2_buf_8`` gets a ``sg13g2_buf_16`` driver, and an
   early one at ``sg13g2_buf_1`` a ``sg13g2_buf_1`` in front of it.
3. Any clock buffer whose edge at one of its loads is slower than 0.20 ns
   steps up a size. On placement estimates at slow this keeps the clock
   slew at the registers under the sign-off limit of 150 ps at typical,
   which a leaf at 0.27 ns exceeded once routed (164 ps).
4. The branches are brought to one mean arrival: the registers behind each
   clock gate, the ungated registers of the register tree, and, at the top,
   each tile, counted as its pin arrival plus the mean insertion delay of its
   own registers, which the tile's view session writes beside each Liberty
   view. The target is the latest branch mean at the start. A branch more
   than 30 ps early gets, at its clock pin, the longest cell it still lacks:
   ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1`` or one small buffer.
   The delay of each kind of cell is learned from the rounds before, and a
   branch pushed more than 30 ps past the target takes the next faster cell.
   This replaces the trim step of release 1.1, which added ``sg13g2_buf_4``
   cells of about 0.12 ns at the top only.
5. At the top, once routed globally, steps 2 and 4 run again on the global
   routes, each round routed again incrementally before it is measured. Clock
   nets that detour round the SRAM rows read slower there than their
   placement estimates, and the first release run's branches, 0.30 ns apart
   on placement estimates, spread over 1.16 ns once routed.

Before these steps, every clock net that the tree builder left with more than
8 loads is split into groups of at most 8 by place, each behind a buffer of
the net's own size (at the top, the rank gate's root, which drove 16 stages).

``clk_reg`` has a tree of its own for the 91 registers of the register port.

Skew budget
~~~~~~~~~~~

The flat skew of ``clk_core`` at the slow corner, over every register and
SRAM clock pin of the block, must be 0.35 ns at most. Each tile and each
branch of the top spreads around its own mean, and the means spread around
the target, so the flat skew is at most the widest branch's spread plus the
spread of the means. The budget gives each term its share:

=========================  =========  ==========================================
Term                       Budget     Derivation
=========================  =========  ==========================================
inside one branch or tile  0.20 ns    leaves within 15 ps late and 30 ps early
                                      of their branch's median, plus the ends
                                      that sizing cannot reach, which come from
                                      trunk wires of different length
between branch means       0.06 ns    30 ps either side of the target, the
                                      tolerance of the balance step
other                      0.06 ns    SRAM clock pins, which no step balances,
                                      and the difference between placement
                                      estimates and extracted routes
total                      0.32 ns    within the 0.35 ns target
=========================  =========  ==========================================

``scripts/clock_tree.tcl`` measures the insertion delay at every clock sink
flat across the hierarchy, on the top's netlist with the four tiles' netlists
and the sign-off parasitics of both levels, prints each term of the budget,
and fails over 0.35 ns. Each figure is midway between the early and late
arrival. The release run's figures are in *Release 1.2* below.

Timing budgets
--------------

Timing is signed off at the slow corner (1.08 V, 125 C) with a 5% derate on
cells and nets, and for hold also at the fast corner.

===============================  ========  =====================  ==============
Path                             Outside   Inside the block       Placement rule
===============================  ========  =====================  ==============
register to register,            none      7.5 - 0.225            none
``clk_core``                               = 7.275 ns
segment input to first register  4.9 ns    7.5 - 4.9 = 2.6 ns,    capture
                                           2.375 ns after         register at
                                           uncertainty            the west pins
last register to track output    3.4 ns    7.5 - 3.4 = 4.1 ns,    output
                                           3.875 ns after         register at
                                           uncertainty            the east pins
register port, each way          20 ns     40 - 20 = 20 ns        none
SRAM read to capture register    none      7.5 - 0.225 - 5.5      register at
                                           = 1.8 ns, about 1.3    the macro
                                           ns after derate and    pins
                                           setup
scan modes, any port, each way   16 ns     40 - 16 = 24 ns        none
===============================  ========  =====================  ==============

The SRAM figure takes an access of 5.5 ns, a 5% derate on it (0.28 ns) and
the setup of the capture register (about 0.2 ns). Hold uses an
uncertainty of 50 ps at the fast corner in every mode.

Note that the port budgets also bound hold. The minimum external delay is 0,
so at the fast corner the data at a port register must arrive later than the
clock insertion delay to that register. Any hold buffers that this needs on
the segment inputs come out of the 2.6 ns setup budget, so the insertion delay
to the west capture registers must be kept short.

Paths between the top and a tile start and end at registers beside the tile's
north edge. The tile's Liberty model hides its internal clock insertion delay
from the top, so these paths are also timed flat across the hierarchy.

Verification plan
-----------------

The specification and a bit-exact, cycle-exact Python model (``model/``) come
first. The model writes vector files that the SystemVerilog testbenches read,
and every output word is checked on its edge. There are two benches.

=========  ===================  ================================================
Bench      Run (``+test=``)     Purpose
=========  ===================  ================================================
tile       ``random``           random events with 0 to 4 segments per layer
tile       ``sparse``           unused burst slots, last real segment in slot 0
tile       ``ties``             equal chi, ties to the lowest triplet index
tile       ``reset``            core reset in mid-event, next event correct
tile       ``workload``         bursts ``E`` edges apart
top        ``workload``         events at exactly the contract rate, random
                                segment counts in every sector
top        ``overrun``          events just under the contract spacing
top        ``align``            words after a separator, unequal close edges
top        ``fill``             ``RUN`` rise with unequal depths
top        ``stop``             ``RUN`` cleared in mid-event and with an event
                                that can never close, table writes at once
top        ``regmap``           register map and access rules, and the edges
                                at which a read and a clear execute
top        ``reset``            each reset alone and together, at the minimum
                                length, in mid-traffic and in each cycle of a
                                transfer between clocks, from a random start
                                state, and an access in the first cycle after
                                each reset ends
top        ``rank``             chi ties across tiles, absent candidates,
                                calibration addresses
top        ``quality``          every quality value against
                                thresholds 0, 1, 8 and 15 on each layer, cut
                                segments after a separator, an event with every
                                segment cut, kept segments behind cut ones, a
                                fifth segment behind a cut one, writes of 0 and
                                of one field alone, a write with ``RUN`` 1, and
                                ``QUAL_MIN`` across each reset
=========  ===================  ================================================

The tile bench measures, for every event, the edges from the last real segment
at the port to the last candidate, and prints the largest as
``FIGURE tile_latency_cycles``. The top workload prints
``FIGURE event_cycles``, the cycles per accepted event, and gives the activity
for the power analysis. ``scripts/tile_lanes.sh`` runs the tile bench at
``LANES`` 1 to 4 against the model.

The project's own scripts cover what the ``signoff`` command does not:

- ``scripts/reg_fanout.tcl`` counts every register's fanout through buffers and
  inverters on the placed databases of both levels, and lists cloned registers.
- A scan shift simulation passes patterns through every chain of the top with
  the tile netlists, once the chains are stitched.
- A short four-state simulation (Icarus) checks that no control output is
  unknown after reset.
- A flat timing run reads the final netlists and parasitics of both levels
  and times the paths across the tile boundary.

Each level is signed off with the ``signoff`` command, configured in
``signoff/``. Its bench check runs the runs above on the RTL and the
netlists, and its goals check holds the two figures to the specification's
limits.

Mutants that no test catches are answered here. In the CI run at commit
2281fe7, four of the 50 mutants drawn at the top survived. Two are now caught,
by the ``regmap`` and ``reset`` runs, and two are proved not to change the
top's ports.

=============================  ======================  ===========  ==============================================
Mutant                         Patch                   Outcome      Test or proof
=============================  ======================  ===========  ==============================================
state code at ``TABLE_READ``   ``regs_done_code``      caught       ``regmap`` run, access edges
seed 2 outer-index select      ``tile_outer_match``    proved       ``tile_outer_match``, ``output_index_mask``
calibration read enable        ``cal_read_enable``     proved (1)   ``cal_read_enable``, ``busy_rule``
request synchronizer reset     ``request_sync_reset``  caught       ``reset`` run, pending access
=============================  ======================  ===========  ==============================================

(1) Under the BUSY rule of the interface, which ``busy_rule`` proves on the
top, as described below. The patches are in ``tests/mutants``.

The state-code mutant inverts bit 2 of the default code of the register
block's state multiplexer, so ``DONE`` (110) becomes ``CHECK`` (010). The
check names it at ``state <= TABLE_READ`` because synthesis folds the
``TABLE_READ`` and ``DONE`` branches into that default. While the request is
up, the block then returns from ``DONE`` to ``CHECK`` and executes the access
again every second edge. A read returns a later value and a clear is
repeated. The ``regmap`` run catches both during an alignment flood, in which
``ALIGNS`` grows by 2 at every aligned edge. It reads ``ALIGNS`` and then
clears it, and checks each result against an execution 3 to 10 edges after
the port takes the request. The mutant reads 92 where 72 to 88 is allowed,
and reads 0 after the clear where 4 to 18 is allowed.

The outer-index mutant ORs bit 0 of lane 1's outer index into seed 2's
tracker in every cycle. Lane 0 serves seed 2 only at odd triplet counts, so
that bit is already 1 whenever lane 0 hits. The only difference left is a
candidate without a triplet, which can take a stale index bit from lane 1 on
the first result cycle. The tile's port shows it, but the output stage reads
the indices only of a candidate with a triplet. ``tile_outer_match`` proves
the tile's candidates equal once the indices of candidates without a triplet
are cleared, and two proofs show that the output stage gives the same ports
with those indices cleared. ``output_rank_order`` proves, on the whole output
stage, that while either copy is selecting both hold the same ranks and no two
ranks are equal. ``output_index_mask`` cuts the rank registers of both copies
free under that property and proves the ports equal. The property is what
PDR had to learn about the ranks in the single proof of release 1.2, which
took from 4 to over 50 minutes; split, the two take under a minute each. The
candidates go to the output stage only, so together they cover the top. Without the clearing, the tile miter
fails after 67 core edges, which shows that the tile's port does see the
mutant.

The read-enable mutant makes a table write also load the written word into
the macro's read register. Every use of that register follows a read of its
own, at ``TABLE_MACRO`` for the register port and before each track word
for the output stage. ``cal_read_enable`` proves the register block and
the output stage, joined as in the top, equal at every output, with the read
data compared while the acknowledge is up. It assumes the BUSY rule of the
interface: BUSY is 1 for 14 edges after every candidate of tile 0 unless a
core reset intervenes, which covers the output stage's reads. The ``stop``
run tests that rule at the ports. Without the assumption, the proof fails at
``trk_data``.

The BUSY rule is proved on the top by ``busy_rule``, which holds the whole
``pt_top`` with its RTL unchanged. At every core edge it checks that BUSY is
1 whenever tile 0 has given a candidate in the last 14 edges, unless a core
reset has reached the register block since then. BUSY, tile 0's candidate
valid and the core reset are taken at the inputs of the register block and
the output stage, where the calibration proof assumes them. Every input of
the top is free in every step, ``clk_reg`` and the register port among them,
and the read data of every SRAM is free in every cycle. No register starts
at a known value. The core reset is held for its minimum of four edges and is
free afterwards, and the check begins at edge 4, once that reset has passed
the reset tree. PDR proves it in 6 to 13 minutes. With the drain count loaded
three edges short (``make prove-mutants
MUTANT_PROOFS=busy_rule:busy_short.patch``) it fails with an accepted event
whose BUSY falls 11 edges after tile 0's last candidate. The proof covers
``LANES`` = 2 in functional mode. It is made at the internal signals, so that
it joins ``cal_read_enable`` by argument, not as one proof.

The synchronizer mutant leaves the first stage of the core's request
synchronizer out of reset. When the request is up as the core leaves reset,
the mutated block executes and acknowledges the access one core edge earlier.
The Resets section of the interface gives the exact edge. Counted from the
first core edge that samples ``rst_core_n`` high, a pending access executes at
edge 10. The ``reset`` run holds a write of ``CTRL.RUN`` over a
minimum-length core reset, six times, with the request taken before the reset
or during it, at each of the three phases of ``clk_reg`` to ``clk_core`` that
the bench produces and at release points 1.1 to 6.1 ns after a core edge. An
alignment flood runs through the reset, so ``ALIGNS`` counts 2 for every port
edge from ``R`` + 2 on and reads 46 when ``R`` is edge 10. The run also times
``reg_ack`` from edge 10, which does not separate the two blocks at these
phases. The original reads 46 in every case, and the mutant reads 48, both in
the patched copy and as the sign-off check's mutant 100. The
sign-off mutant check cannot use the proofs above, so it still counts the two
proved mutants as survivors, within its bars.

Because the offset tables are read only for present segments (see Feeder),
the feeder's data outputs differ from those of release 1.1 on idle cycles and
separators. The bench cannot see the difference, and ``feeder_read_enable``
proves it harmless against release 1.1's feeder, which is kept for this proof
as ``tests/mutants/pt_feeder_release11.sv``. The miter holds both feeders with
the same segment stream, joined as in the top to one register block and one
sequencer, which give ``RUN``, the depth, the threshold, the fill mask and the
table accesses. The middle and outer streams into the sequencer are free. At
every core edge from edge 4 on it checks that:

- ``word_valid``, ``word_separator`` and ``word_sector`` are equal;
- ``word_data`` is equal whenever ``word_valid`` is 1 and ``word_separator``
  is 0;
- ``table_read_data`` is equal at the edge that ends ``TABLE_READ``, where the
  register block takes it into its acknowledge data, each half under its own
  copy of the table select;
- both feeders drive their alignment buffers alike and write their tables
  alike.

A table read returns a word that is free in every cycle and is the same for
both copies only when they read one address in the same cycle. The output
register of each table macro starts free, so the stale entries of the two
copies can differ. The buffer word is free in every cycle and shared, which the
last check justifies. No register starts at a known value, ``scan_en`` is 0,
and the core reset is held for its minimum of four edges and is free
afterwards. PDR proves it in 2 to 4 s. The register block and the sequencer are
needed because a segment's table read comes two edges before its word leaves
the feeder, and the fill mask opens only some edges after ``RUN`` rises. With
the fill mask left free, the proof fails at ``word_data`` at core edge 9. With
the table read for separators in place of segments (``make prove-mutants
MUTANT_PROOFS=feeder_read_enable:feeder_drop_read.patch``) it fails in 2 to 3 s
at core edge 17, where the first segment after the first separator takes its
offsets from a stale read. The proof also passes with the enable of release
1.1, and with the ``RUN``, valid or segment term of the new enable left out,
because each of these only adds reads.

You run a patch against the top bench with ``scripts/mutant_bench.sh PATCH``,
which applies it to a copy of the RTL under ``build/mutants`` and runs every
bench run. ``make prove-mutants`` runs the six proofs outside CI. Each proof
is stopped at the ``timeout`` of its ``.sby`` (1800 s where none is given),
with every process of its session, ``yosys-abc`` included, and a proof stopped
so fails; ``make check-prove-script`` shows it on ``output_rank_order`` at a
limit of 20 s. Each
of the three mutant miters holds the original and the mutated module side by side,
with their inputs launched from registers, the core reset held for its
minimum of four edges and free afterwards, and every register starting at 0. ABC merges the
state that the two copies share (``scorr``) and proves the rest by PDR. The
SRAM word read is left free in every cycle and is the same for both copies.
The target fails if any proof fails or ends without a result, which you can
see with ``make prove-mutants MUTANT_PROOFS=regs_equiv:regs_done_code.patch``.

RTL freeze
----------

The RTL is frozen at commit 2281fe7. From there on, an RTL change needs a
reason from a report, a review or a failing test, and the coverage and
mutant checks of both levels run in CI.

Release 1.1
-----------

The segment finders now mark poor segments with a low quality field, and
release 1.1 adds the segment quality cut, which drops them per superlayer
(*Interface*, section Quality cut). Release 1.1 made it as a functional ECO on
the routed top of release 1.0 and rebuilds from its own commit. From release
1.2 on, the cut is part of the RTL, the model, the top bench and the top's
cases, and the top is built from them like any other change. The review of
the change is kept in the *Design review*, rows 12 to 17.

=================  ============================================================
RTL unit           Change
=================  ============================================================
``pt_feeder``      capture register for bits [28:25] at the west pins, a 4-bit
                   compare with the threshold, and the stored valid bit of the
                   alignment buffer word cleared for a cut segment
``pt_regs``        ``QUAL_MIN``: 12 register bits, one field on each of reset
                   leaves 3 to 5, decode and read-back, the ``RUN`` and
                   ``BUSY`` rules of the depths without the zero rule
``pt_top``         the three thresholds from the register block to the feeders
=================  ============================================================

The change adds 24 flip-flops (12 capture and 12 ``QUAL_MIN`` bits), three
4-bit comparators, the decode and the read-back. Nothing behind the alignment
buffers changes. The top's cases of release 1.0 come out of the patched model
unchanged, and the ``regmap`` run is the one earlier run whose checks the cut
changes, because it treated ``0x000B`` as unmapped. Bits [28:25] of the
segment ports are no longer on the top's list of unread inputs.

Release 1.2
-----------

Release 1.2 has the function of release 1.1, with the quality cut in the RTL,
and recovers the power, cells and clock spread that release 1.0 left behind.
The pins keep their names, sides, order and layers. The macro and tile
arrangement, the channel rule, the power grid design, the routing layers, the
17 scan chains, the constraints and the latencies stay as released.

=====================  ========================================================
Change                 What it does
=====================  ========================================================
offset tables          read only for a present segment while ``RUN`` is 1, and
                       on every register access (see Feeder), proved equal to
                       release 1.1 where the outputs are used
tie cells              shared by at most 8 pins, the Liberty fanout, grouped by
                       name before the floorplan sizes the core and by place,
                       within 40 um of a seed pin, after global placement
clock trees            sized by level and balanced by branch (see Clock), with
                       no dummy loads and no trim step
fanout                 every driver held to 8 loads through placement and
                       routing, the tiles' outputs included, and the nets that
                       antenna diodes take over the limit repaired before
                       detailed routing (tile) or after it (top)
hold margin            0.08 ns at clock tree repair, so that each level keeps
                       0.05 ns once routed and extracted
outlines               derived from the starting utilization (58% tile, 52%
                       top) on the new cell area, as the floorplan scripts do
=====================  ========================================================

Sharing the tie cells removes about 2,100 cells from each tile and 3,900 from
the top. The floorplan sizes each core from the cell area after tie repair, so
both outlines shrink, and the pins move with the edges. The *Integration
notes* give the new outlines.

The release run of release 1.2 (9cadeef) measured the skew budget's terms as
below, at the slow corner on the sign-off extraction
(``scripts/clock_tree.tcl``); the first release run (fe326b6), whose top was
balanced on placement estimates only, is given beside it.

=====================================  =========  ==========  =========
Term                                   Budget     fe326b6     9cadeef
=====================================  =========  ==========  =========
inside one tile                        0.20 ns    0.201 ns    0.202 ns
inside one gated branch of the top     0.20 ns    1.163 ns    0.297 ns
ungated registers of the top           0.20 ns    0.456 ns    0.380 ns
between branch means                   0.06 ns    0.238 ns    0.171 ns
flat skew, every sink                  0.35 ns    1.163 ns    0.381 ns
=====================================  =========  ==========  =========

The tile meets its term. At the top, the balance on the global routes brought
the gated capture trees within 0.30 ns, but the latest leaves, under the
calibration table, are fed through the 39 um gap beside it and arrive up to
3.96 ns, while the earliest tile registers start at 3.58 ns; the flat skew
misses the target by 31 ps. Delaying the earliest sinks on the extracted
routes brought the top's registers to 0.363 ns but cost the top's setup
(``runs/recovery.rst``, section Top closure).

Release 1.3
-----------

Release 1.3 is the momentum stage of release 1.2 in a new top outline. The
function, the RTL, the constraints, the benches and the tile stay as released.
Release 1.2 kept the top's width of release 1.0 while its cell area fell, so
its outline came out 1.71:1. The floorplan now derives the width from the
die's aspect of 1.6 and the height from the core area at 52%, and the band
height that this gives back goes to the output stage and the clock tree.

=====================  ========================================================
Change                 What it does
=====================  ========================================================
outline                width from the aspect ratio, height from the area, with
                       the tile row and the north row of buffers and pin gaps
                       as the least width
north pin gaps         each sized from its own pins at two Metal4 tracks and
                       6 um at each end: 78.24 um west, 62.88 um east
pin order              release 1.2's on every edge, placed from
                       ``flow/pt_top_pins.txt`` and checked on the final DEF
table row              the outer offset table 120 um west of the calibration
                       table, which ends at the core's east edge
output stage           its own cells held in the lower band at the x positions
                       of a first placement, with their heights scaled into
                       the band
clock tree             every clock net below the trunk kept to one band, the
                       trunk dropping through the gap between the inner and
                       middle offset tables, branch buffers moved to the
                       middle of their loads, each tile behind a buffer of its
                       own, and the mean insertion held at release 1.2's
ECO hold margin        0.16 ns, so that the SRAM address ports keep 0.05 ns
                       once the repaired nets are routed
antenna margin         a diode beside every gate that the flow's antenna check
                       finds within 10% of a cumulative limit that no
                       driver's diffusion raises, placed and routed in the ECO
                       stage, so that the strict deck passes
hand-off views         clock tree paths set from ``report_clock_latency``,
                       the tiles' own trees included, where
                       ``write_timing_model`` leaves them out
=====================  ========================================================

Floorplan
~~~~~~~~~

The table row keeps the inner and middle offset tables under their buffers.
The gap between them, under the west pin group, is 364.80 um wide and carries
the clock trunk and the west tiles' nets between the bands. The outer offset
table stands 120 um west of the calibration table. Closed up to it, as the
plan had them, the two tables left the east tiles' nets no way between the
bands east of the middle table, and the global route of the first trial
overflowed 1,395 times on Metal4 over them. The feeder band keeps release
1.2's 128.52 um, because the same trial showed it the less crowded band, so
the lower band takes all the height that the narrower core gives back.

The output stage's own cells (those named ``u_output``) are placed twice. A
first global placement gives their places; their heights, outliers aside,
are then scaled into the lower band, and they are held there through the
final global placement. Spreading them evenly in a box beside the east pins
took their grouping apart, and the global routes grew by a fifth and
overflowed (``runs/aspect.rst``).

Clock
~~~~~

The tree builder builds the top's trees as before (section Clock). The flow
then works on them in ``flow/clock_bands.tcl``:

1. Each clock buffer with two or more loads moves to the middle of its loads,
   from the leaves up, and each chain of single-load buffers is spread evenly
   between its driver and its end. The builder had left the branch buffers of
   the lower band's east end at the foot of the trunk gap, up to 1.9 mm from
   their loads.
2. Every clock net below the port is kept to one band, the deepest nets
   first. A buffer or clock gate whose loads lie on both sides of the table
   row gets a copy in the other band for those loads, midway between it and
   them. Its input net then has loads on both sides, and its own driver is
   copied in turn, so that only the port's net crosses the row.
3. The port's net feeds two trunk buffers: one in the feeder band under the
   pin, and one at the foot of the gap between the inner and middle offset
   tables, for the lower band and the tiles.
4. Each tile's clock pin gets a ``sg13g2_buf_8`` of its own, and the balance
   step of section Clock puts the tile's delay cells in front of it.
5. After the balance on the global routes, delay cells ahead of the trunk
   bring the mean insertion at the top's registers to release 1.2's 3.699 ns
   plus 0.10 ns, the amount by which the global routes read it above the
   extracted figure in release 1.2's run.

The release run of release 1.3 (319002d) measured the outline and the skew
budget's terms as below, at the slow corner on the sign-off extraction
(``scripts/check_floorplan.tcl``, ``scripts/clock_tree.tcl``).

=====================================  =========  ==========  =========
Figure                                 Target     9cadeef     319002d
=====================================  =========  ==========  =========
top core (um)                          --         2,509.92 x  2,426.40 x
                                                  1,466.64    1,515.78
top aspect, die                        1.52-1.68  1.707       1.597
inside one tile                        0.20 ns    0.202 ns    0.204 ns
inside one gated branch of the top     0.20 ns    0.297 ns    0.128 ns
ungated registers of the top           0.20 ns    0.380 ns    0.265 ns
between branch means                   0.06 ns    0.171 ns    0.197 ns
flat skew, every sink                  0.35 ns    0.381 ns    0.344 ns
mean insertion, top registers, slow    3.70 ns    3.699 ns    3.748 ns
=====================================  =========  ==========  =========

The flat skew meets its target, with the terms shared differently from the
budget: the branches are tighter than planned and their means further apart,
because the tiles, balanced on the global routes, come out up to 0.11 ns
apart once extracted (means 3.732 to 3.838 ns).

Release 1.4
-----------

Release 1.4 is the momentum stage of release 1.3 with spare cells in the base
layers of both levels, so that a later functional fix can be made as a
metal-only ECO: new wires and vias on cells that are already placed, with
every cell, fill cell and diffusion shape of the base unchanged. The
function, the RTL, the constraints, the benches, the outlines, the pins and
the clock plan stay as released in 1.3. Sign-off rests on ``signoff`` and on
the project's own steps for the targets that ``signoff`` does not measure.

Spare cells
~~~~~~~~~~~

A spare group is a cluster of unused cells from which an ECO takes what it
needs within a short wire. Every group at both levels holds the same cells:

================================  =====  ======================================
Cell                              Count  Use in an ECO
================================  =====  ======================================
``sg13g2_sdfrbpq_1``              2      a new or moved register, already on
                                         the clock tree and in a scan chain
``sg13g2_nand2_1``,               2, 2   decode and gating
``sg13g2_nor2_1``
``sg13g2_and2_1``,                1, 1   decode and gating
``sg13g2_or2_1``
``sg13g2_inv_1``                  2      polarity
``sg13g2_xor2_1``,                1, 1   compare and arithmetic fixes
``sg13g2_xnor2_1``
``sg13g2_mux2_1``                 1      a select or a bypass
``sg13g2_a21oi_1``,               1, 1   small sum-of-products changes
``sg13g2_o21ai_1``
``sg13g2_buf_4``                  1      a repeater on a new wire of up to a
                                         few hundred um
``sg13g2_tielo``,                 3, 1   the group's 32 tied pins, 8 at most
``sg13g2_tiehi``                         on each
``sg13g2_antennanp``              2      antenna repair of a new wire, since no
                                         cell can be added
================================  =====  ======================================

That is 16 spare cells and 4 tie cells, the 20 counted cells of a group,
and 2 diodes, about 305 um² a group. The kinds are those of the final
netlists, which hold the scan flop and the diode that synthesis does not
use.

Every gate input is tied within the group: the first six gate inputs and
both flop resets on the tie-high cell, the other 22 gate inputs and both
flop data inputs on the three tie-low cells. Gate outputs are left open. A
spare flop's scan enable is on ``scan_en``, its data input is low and its
reset is inactive, so it loads 0 on every edge in functional mode.

Spare flops are clocked before clock tree synthesis from the ungated root of
the clock of the nearest register: ``clk_core`` everywhere in the tile, and
at the top ``clk_core`` or, beside the register block, ``clk_reg``. They are
sinks of the built tree, so an ECO register that loads on every edge needs no
clock change, and an ECO that needs a gated clock moves the clock pin to the
gate's output. About nine in ten of the design's flops are clock gated, and
26 of the tile's 28 groups have a gated register nearest. Scan stitching
takes the spare flops into the chain of their clock and region like any
other flop, so a flop that an ECO takes is already scanned.

Each level's groups are made by ``flow/spares.tcl`` after global placement,
once the logic has been legalized, and are legalized with the rest. Gates,
ties and diodes are ``dont_touch``; the flops are left free, because the tree
builder stops on a ``dont_touch`` sink. Every cell of a group is named
``spare_g<row>_<column>_<kind><n>`` (kind ``flop``, ``nand2``, ``nor2``,
``and2``, ``or2``, ``inv``, ``xor2``, ``xnor2``, ``mux2``, ``aoi21``,
``oai21``, ``buf``, ``tielo``, ``tiehi`` or ``diode``), and each tie net is
named after its tie cell with ``_net`` appended.

Grid
~~~~

Every placed logic cell must lie within 150 um, x plus y, of a group's
middle, the middle of the box around its cells. The flow places groups for
140 um, and 120 um for logic outside the grid's regions, which lies in narrow
strips beside macros, where repair and legalizing moved a port register
28 um.

In the tile the groups stand on a grid of 4 columns by 7 rows over the core of
503.04 x 926.10 um, 125.76 um by 132.30 um apart, so every point of the core
lies within 129 um of a group. At the top, one row of groups runs along the
middle of each band over the extent of its logic, with as many columns as
the band's height leaves reach for. The gaps of the table row get groups of
their own, except the trunk gap, where groups stand at the edges of both
bands beside it, so that the trunk's gap stays clear. Each north pin gap gets
one group. Logic that this leaves beyond reach gets a group at the middle of
its cells.

Taking a spare
~~~~~~~~~~~~~~

An ECO on this base finds its cells by the naming pattern, and the spare
table of the *Integration notes* gives each cell's group, position, and for
the flops their clock and chain. For a gate it takes an input off its tie
net and onto the new logic, and drives the new load from the output; the
tie net then serves the inputs that stay tied. The change is routed on the
routed database as new wires and vias, and the ``frozen`` check of
``signoff`` with ``base_layers`` holds every cell, fill cell and diffusion
shape to the base. A new wire that breaks an antenna rule takes one of the
group's diodes.

Sign-off
~~~~~~~~

``signoff`` is the sign-off of both levels, and ``make signoff`` runs the
project's own steps only for targets that it does not measure (README,
section Test and build). The edited copy of the kit's antenna deck and the
output rank test of the synthesized top are gone, because they repeated the
``antenna`` check and the ``rtl`` and ``gatesim`` checks. ``scripts/fanout.tcl``
stays, because the ``electrical`` check skips nets at a constant value, the
spare groups' tie nets among them, and does not count antenna diodes as
loads.

The top's ECO stage keeps its antenna margin: a diode beside every gate that
``check_antennas`` puts within 10% of a cumulative limit of 200 or less where
no driver's diffusion raises the limit. The margin covers the difference
between ``check_antennas`` and the kit's deck when only diodes are credited,
which in release 1.3's first release run read one scan data input at 200.4
against 200 where ``check_antennas`` gave 197.95. The diodes are placed and
routed in the ECO stage, and the ``antenna`` check of ``signoff`` judges the
result.

Fill
~~~~

Both levels carry their own fill in the GDS, in the level's own top cell,
drawn by the kit's ``filler.py`` (``flow/fill.sh``). The fill keeps out of
every cell outline on Activ and GatPoly, and the top keeps its fill off the
tiles and SRAMs on every layer that they draw or fill. The kit's Metal fill
is run from a run-time view of its macro at the rules' 0.42 um spacing, on
several grid origins, with larger squares and strips first on Metal2 and
Metal3. The tile's TopMetal fill keeps 3 um off the top's straps and vias
over each of its four instances, which the fill stage reads from the top's
grid stage. For this, TopMetal1 runs every 73.60 um at the top, so that half
its pitch divides the tile pitch of 552 um and each tile sees the same
straps. ``density = true`` in both configurations lets the ``drc`` check of
``signoff`` judge the kit's density rules on the filled GDS.

Clock and repair
~~~~~~~~~~~~~~~~

The spare flops add sinks to the ungated trees of both levels. In the tile,
the tree builder's delay chains of three or more buffers are thinned after
sizing: every stage but the last takes ``sg13g2_buf_2``, and stages are taken
out while the chain is slower than before, so the chain keeps its delay. A
chain stage at ``sg13g2_buf_8`` took 13.8 to 15.4 uW on the workload. The top
keeps its chains, because thinning them there raised the spread of its tree
on the global routes from 0.349 to 0.497 ns (``runs/spares.rst``).

The top's ECO stage runs twice, the second time on the first one's extracted
routes. In the first build with spares, the incremental route of the first
round took one net of the output stage round a detour (0.060 to 0.110 pF,
setup 0.621 to 0.003 ns on the flow's extraction) and left a clock leaf of
three spare groups and a register bank at 177 ps at the typical corner. The
second round repaired both with 96 cells and 183 nets routed again.
