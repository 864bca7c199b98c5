Integration notes
=================

``pt_top`` is the momentum stage of the track-trigger ASIC, delivered as one
hard block for IHP SG13G2. It takes the segment streams of the inner, middle
and outer superlayers from the segment finders, and sends eight track words
per event to the track merger at a fixed latency. A segment whose quality is
below a programmed threshold for its superlayer is dropped at the input. Four
instances of the triplet tile ``pt_tile`` are placed inside it and need no
action from you.

These notes are for release 1.4 and list what the chip must provide and what
it can rely on. The ports, word formats, cycle timing and register map are
defined in the document *Interface*, and the design is described in the
*Momentum stage specification*. Release 1.3 has the function and RTL of
release 1.2, in which the segment quality cut is part of the design. Release
1.1 made the cut as an ECO on the routed top of release 1.0, and releases 1.2
and 1.3 are built as a whole from the RTL.

The ports keep their names, edges, layers and order, and the timing budgets
are those of release 1.1. The top's outline is new: release 1.3 derives its
width from the specification's aspect ratio, so the die is
2,445.60 x 1,530.90 um against 2,529.12 x 1,481.76 um in release 1.2, and the
pins moved with the edges. The tile is unchanged. Take the LEF view of release
1.3. `Floorplan`_ lists what moved.

Release 1.4 keeps the ports, outlines and pins of release 1.3 and adds spare
cell groups and metal fill (`Spare cells`_). Its GDS and LEF supersede release
1.3's. It is not signed off: the items in ``signoff/pending`` are open, among
them the flat skew across the hierarchy, so the clock table below stays that
of release 1.3's release run until they close. The release run of release 1.4
(34e87aa) gave a mean ``clk_core`` insertion at the top's registers of
3.701 ns at slow and 1.518 ns at fast, within 0.10 ns of the interface
figures of release 1.2, a mean ``clk_reg`` insertion of 0.866 and 0.348 ns,
and a flat skew of 0.351 ns at slow.

Ports and timing budgets
------------------------

The budgets below are the delays outside the block that the block is timed
against, at the slow corner with 5% OCV. Every input is timed as driven by
``sg13g2_buf_4`` and every output as loaded with 20 fF. The budgets count from
the mean clock arrival at the block's own registers, not from its clock pins,
so the block is timed as if the segment finders, the track merger and the
register master were clocked at that time. Balance their clocks against the
insertion delays under `Clocks and resets`_. The minimum external delay is 0
on every port. An input must therefore stay stable until the clock reaches the
block's registers, and an output can change as soon as the block's
clock-to-output delay after that.

=================================================  ====  ==========  =============  =====
Ports                                              Pins  Clock       Budget         Edge
=================================================  ====  ==========  =============  =====
``seg_*_valid``, ``seg_*_data``                    99    clk_core    input delay    west
                                                                     up to 4.9 ns
``trk_valid``, ``trk_data``                        33    clk_core    output delay   east
                                                                     up to 3.4 ns
``reg_*``                                          83    clk_reg     20 ns each     north
                                                                     way
``clk_core``, ``clk_reg``                          2     own         none           north
``rst_core_n``, ``scan_en``                        2     clk_core    40% of the     north
                                                                     period
``scan_in[15:0]``, ``scan_out[15:0]``              32    clk_core    40% of the     north
                                                                     period each
                                                                     way
``rst_reg_n``, ``scan_in[16]``, ``scan_out[16]``   3     clk_reg     40% of the     north
                                                                     period each
                                                                     way
=================================================  ====  ==========  =============  =====

The segment inputs are captured by a register at the west pins and the track
output is launched by a register at the east pins. The block's share of each
period is therefore little more than its pin routing, and the chip must keep
within the budgets above. In functional mode the reset and scan ports have
40% of their clock's period, and in scan shift every port has 40% of the
40 ns period each way. The timing mode ``scan_enable`` gives ``scan_en`` the
same 16 ns against each clock, because it reaches the flops of both.

The quality cut reads the quality bits of the segment words
(``seg_*_data[28:25]``), so each of these 12 inputs has a port buffer and an
edge antenna diode like every other read input. Drive them as you drive the
rest of the segment word.

Clocks and resets
-----------------

=============  =========  ===================================================
Clock          Frequency  Requirement
=============  =========  ===================================================
``clk_core``   133 MHz    the clock of the segment finders and the track
                          merger, because the segment and track ports are
                          synchronous to it
``clk_reg``    25 MHz     the clock of the register master, 40 ns within
                          5%, at any phase to ``clk_core``
=============  =========  ===================================================

Balance the chip's clock tree against the insertion delays below, measured
from the block's clock pins in the release run of release 1.3. The first
column is the mean
clock arrival at the top's own registers, from which the port budgets count
(``clock_arrival`` in the sign-off report). The second is the largest offset
of a port register from that mean (the sign-off ``clocks`` check). The last
three cover every clock sink of the block, the tiles' registers and the SRAMs
included, timed flat across the hierarchy (``scripts/clock_tree.tcl``). The
flat script does not run the typical corner, which is marked with a dash.

============  =======  =========  ===========  =========  =========  =========
Clock pin     Corner   Mean, top  Port         Min, all   Mean, all  Max, all
                       registers  registers    sinks      sinks      sinks
                       (ns)       within (ns)  (ns)       (ns)       (ns)
============  =======  =========  ===========  =========  =========  =========
``clk_core``  slow     3.748      0.066        3.597      3.774      3.941
``clk_core``  typical  2.316      0.034        --         --         --
``clk_core``  fast     1.530      0.037        1.478      1.541      1.610
``clk_reg``   slow     0.857      0.035        0.826      0.857      0.892
``clk_reg``   typical  0.529      0.021        --         --         --
``clk_reg``   fast     0.344      0.012        0.332      0.344      0.355
============  =======  =========  ===========  =========  =========  =========

Scan mode gives the same figures. The tiles' registers are clocked from 3.631
to 3.941 ns at slow, and the top's from 3.597 to 3.883 ns. The flat skew of
``clk_core`` at slow is therefore 0.344 ns over 13,902 sinks, within the
specification's 0.35 ns (0.133 ns at fast). ``clk_reg`` comes 0.016 ns later
at slow than in release 1.3's first release run (mean 0.841 ns over every
sink), whose routed top was the same: the only change in between is the ECO
stage's diode rounds and their routing. Each tile spreads by 0.204 ns,
one gated branch of the top by up to 0.128 ns and the branch means by
0.197 ns.

The mean insertion at the top's registers is held within 0.10 ns of release
1.2's (3.699 ns at slow, 1.525 ns at fast), against which a chip's tree and
port budgets may already be balanced: it is 0.049 ns later at slow and
0.005 ns later at fast. The flow trims it on the global routes by delay cells
ahead of the trunk (*Momentum stage specification*, section Release 1.3).

The *Momentum stage specification*, section Clock, describes the tree, and
its section Skew budget shares the skew of ``clk_core`` out between the tiles,
the branches of the top and the SRAMs.

Both resets are active low. You may assert them asynchronously and release
them at any time, because each is synchronized inside the block by a two-flop
synchronizer in its own domain. Hold each reset for at least its minimum
length, with both clocks running, since the synchronizers and the core's reset
tree need clock edges to clear. ``clk_reg`` may stop while no access is in
progress, outside a reset. *Interface*, section Resets, gives these lengths
and what each reset clears.

==============  ================================
Reset           Minimum length
==============  ================================
``rst_core_n``  4 ``clk_core`` cycles (30 ns)
``rst_reg_n``   4 ``clk_reg`` cycles (160 ns)
==============  ================================

Apart from the resets, the only crossing is the register handshake, whose
request and acknowledge are synchronized inside the block and whose data
buses are held stable while they are qualified. The chip needs no
synchronizer of its own at these ports.

Input contract
--------------

The segment finders must meet the following rules on every stream.

- The finders have fixed latency, so the separators of one event arrive on
  the three streams at fixed offsets.
- Consecutive separators on a stream are at least ``E = ceil(64/LANES)``
  cycles apart, which is 32 cycles at ``LANES = 2``. The ID register gives
  ``LANES``.
- Every event ends with a separator on each stream, and an empty event is a
  separator alone.
- After the alignment depths, no word of the next event reaches a stream
  before the current event has closed on all three. Such a word is dropped
  as an alignment error.

Only the first four segments of each sector, layer and event that pass the
quality cut are evaluated. Later ones are dropped and counted in
``OVERFLOWS``. A segment that the cut drops is treated as an idle cycle, so it
takes no slot and is not counted. The streams have no backpressure, so a rule
that is broken costs data, never a stall.

Programming
-----------

Bring the block up in this order:

1. Reset both domains. ``CTRL.RUN`` is 0 after a core reset. A register
   request raised during a reset waits until both domains are out of reset.
2. Write every entry that traffic uses in ``OFS_IN``, ``OFS_MID``, ``OFS_OUT``
   and ``CAL``. Table contents are random after power-up and are kept through
   a reset.
3. Write ``DEPTH_IN``, ``DEPTH_MID`` and ``DEPTH_OUT``. A stream whose
   separators arrive ``k`` cycles later than another's gets a depth ``k``
   smaller, so that the three separators of an event leave the buffers
   together.
4. Write ``QUAL_MIN`` with the lowest quality that each superlayer must have
   to be kept. A field of 0 keeps every segment of its superlayer, and 0 is
   the reset value.
5. Read ``STATUS`` and check that ``CONFIG`` is 0.
6. Write ``CTRL.RUN`` to 1.

After ``RUN`` rises, the outputs are masked until the deepest buffer has
filled, and the first event delivered is the first whose separator arrives
after the mask on every stream.

To change a table, a depth or ``QUAL_MIN``, write ``CTRL.RUN`` to 0 first. The
event that is loading is discarded, and accepted events drain. You can then
poll ``STATUS.BUSY`` until it is 0, or write at once and rely on the hold. An
access of this kind that meets ``BUSY`` at 1 is held without acknowledge and
executes at the first edge at which ``BUSY`` reads 0. That is at most ``L + 22`` core cycles after ``RUN`` is
cleared, with ``L`` the tile latency of *Interface*, section Candidate word,
which is 68 cycles (about 510 ns) at ``LANES = 2``. The register master's
time-out must allow for that hold plus the handshake. Such an access made
while ``RUN`` is 1 is acknowledged, does nothing, reads 0 and sets
``STATUS.CONFIG``. Write ``CTRL.RUN`` to 1 again when you are done, and the
fill mask starts over.

Track merger
------------

The track word's inner, middle and outer indices count only the segments of
their sector, layer and event that pass the quality cut, in arrival order. A
cut segment takes no index. With the cut on, the track merger must therefore
apply the same ``QUAL_MIN`` thresholds when it resolves an index to a
segment. It counts, in arrival order, only the segments of that sector and
layer whose quality is at least the layer's threshold. If it counted every
segment, an index would name the wrong segment whenever a cut one came before
it. With ``QUAL_MIN`` at 0 nothing is cut, and the indices count every
segment.

Floorplan
---------

The block was built as below in the release run of release 1.3. The
*Momentum stage specification*, section Floorplan and section Release 1.3,
gives the positions of the macros and the keep-outs.

=====================  =======================================================
Item                   As built
=====================  =======================================================
die                    2,445.60 x 1,530.90 um (1.60:1), with the core of
                       2,426.40 x 1,515.78 um at (9.60, 7.56)
segment pins           west edge, Metal3, y = 1,277.22 to 1,359.54 um
track pins             east edge, Metal3, y = 958.44 to 1,119.72 um
west group             north edge, Metal4, x = 749.76 to 815.04 um:
                       ``clk_core``, ``rst_core_n``, ``scan_*`` and
                       ``reg_wdata``
east group             north edge, Metal4, x = 1,531.20 to 1,581.12 um:
                       ``clk_reg``, ``rst_reg_n`` and the rest of ``reg_*``
south edge             no pins
signal routing         Metal2 to Metal5
power grid             Metal1 rails, TopMetal1 upright every 73.60 um (75.60 um
                       before release 1.4), TopMetal2, Metal5 over the SRAMs
supply pins            ``VDD`` and ``VSS``, TopMetal2 straps 2.20 um wide
                       across the core (x = 9.60 to 2,436.00 um), 20 of each,
                       each supply every 75.60 um
=====================  =======================================================

The lowest ``VSS`` strap is at y = 21.16 um and the top one at
y = 1,457.56 um; the ``VDD`` straps run from y = 58.96 to 1,495.36 um. The
pins of each edge are spread evenly over its range, at least two tracks
apart. The LEF view under `Hand-off views`_ holds the outline, the pins and
the obstructions.

The pin names, edges, layers and order are the interface from release 1.2
on. ``flow/pt_top_pins.txt`` lists the order of each edge as release 1.2's
LEF view gives it, the floorplan places the pins in that order, and
``scripts/pin_order.py`` checks the final layout against it in
``make signoff``. Release 1.3 derives the top's width from the aspect ratio,
so the positions moved with the outline:

==================  ============================  ============================
Item                Release 1.2                   Release 1.3
==================  ============================  ============================
top die             2,529.12 x 1,481.76 um,       2,445.60 x 1,530.90 um,
                    3,747,549 um2                 3,743,969 um2
top core            2,509.92 x 1,466.64 um        2,426.40 x 1,515.78 um
segment pins        y = 1,213.80 to 1,323.84 um   y = 1,277.22 to 1,359.54 um
track pins          y = 954.24 to 981.12 um       y = 958.44 to 1,119.72 um
west group          x = 775.68 to 840.96 um       x = 749.76 to 815.04 um
east group          x = 1,548.48 to 1,598.40 um   x = 1,531.20 to 1,581.12 um
supply straps       19 ``VDD`` and 20 ``VSS``,    20 ``VDD`` and 20 ``VSS``,
                    y = 21.16 to 1,457.56 um      y = 21.16 to 1,495.36 um
==================  ============================  ============================

The tile is unchanged. Take every pin position from the LEF view of release
1.3. Release 1.2 had changed the pin order of release 1.1 in two places: the
quality bits of each stream (``seg_*_data[28:25]``) moved among the other
bits of their stream on the west edge, and the 69 pins of the west group on
the north edge took a new order.

Plan no chip routing over the block, because it uses every layer up to
TopMetal2. Connect the chip grid to the TopMetal2 supply pins.

The GDS of both levels carries its own metal and Activ fill, in the level's
own top cell, drawn by the kit's ``filler.py``. Keep the chip's fill out of
the block's outline. The tile comes to 33.58% Metal2 against the kit's
minimum of 35%, with every other layer within the kit's limits, and the
top's own fill gave release 1.3's top 34.44% Activ against 35%
(``runs/spares.rst``, section Fill and density). The chip's fill cannot
raise either inside the block; both items stand in ``signoff/pending``.

The specification's static IR-drop limit of 3% per rail is shared between
the levels inside the block, 1.5% for the tiles and 1.5% for the top, because
their drops add. The block's budget leaves no share for the chip grid, so any
drop in the chip grid up to the supply pins adds to the figures below. The
sign-off ``ir`` check of the release run measured them statically at the
typical corner (1.20 V), with the power of each level's own workload run
and ideal supplies at the pins of each level.

=====  =================  =================  =====
Level  ``VDD``            ``VSS``            Share
=====  =================  =================  =====
tile   0.067% (0.80 mV)   0.061% (0.74 mV)   1.5%
top    0.190% (2.28 mV)   0.143% (1.71 mV)   1.5%
sum    0.26%              0.20%              3%
=====  =================  =================  =====

Scan
----

The block has 17 scan chains. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 15 are clocked by ``clk_core``, and each enters
a tile chain first. ``scan_in[k]`` drives chain ``k mod 4`` of tile
``k div 4`` through buffers only, and that chain's output feeds 234 or 235
flip-flops of the top, the last of which drives ``scan_out[k]``. Chain 16
holds the 95 ``clk_reg`` flip-flops of the top and passes through no tile. No
chain crosses between the clocks, so no chain has a lockup latch. The spare
flops of both levels are on the chains of their clock and region like any
other flop (`Spare cells`_), 14 on each tile chain, so a spare flop that an
ECO takes is already scanned.

In shift, ``scan_en`` is 1 and both clocks run at 40 ns. The internal resets
are then held inactive and the SRAM enables are forced off, so a shift neither
resets the block nor writes its tables. Keep ``scan_en`` at 0 in functional
mode.

=====  =================================  ========  ===================  ==========  =========  ======
Chain  Ports                              Clock     Tile chain           Tile flops  Top flops  Length
=====  =================================  ========  ===================  ==========  =========  ======
0      ``scan_in[0]``, ``scan_out[0]``    clk_core  ``u_tile0`` chain 0  655         234        889
1      ``scan_in[1]``, ``scan_out[1]``    clk_core  ``u_tile0`` chain 1  655         234        889
2      ``scan_in[2]``, ``scan_out[2]``    clk_core  ``u_tile0`` chain 2  655         234        889
3      ``scan_in[3]``, ``scan_out[3]``    clk_core  ``u_tile0`` chain 3  654         234        888
4      ``scan_in[4]``, ``scan_out[4]``    clk_core  ``u_tile1`` chain 0  655         234        889
5      ``scan_in[5]``, ``scan_out[5]``    clk_core  ``u_tile1`` chain 1  655         234        889
6      ``scan_in[6]``, ``scan_out[6]``    clk_core  ``u_tile1`` chain 2  655         234        889
7      ``scan_in[7]``, ``scan_out[7]``    clk_core  ``u_tile1`` chain 3  654         235        889
8      ``scan_in[8]``, ``scan_out[8]``    clk_core  ``u_tile2`` chain 0  655         234        889
9      ``scan_in[9]``, ``scan_out[9]``    clk_core  ``u_tile2`` chain 1  655         234        889
10     ``scan_in[10]``, ``scan_out[10]``  clk_core  ``u_tile2`` chain 2  655         234        889
11     ``scan_in[11]``, ``scan_out[11]``  clk_core  ``u_tile2`` chain 3  654         234        888
12     ``scan_in[12]``, ``scan_out[12]``  clk_core  ``u_tile3`` chain 0  655         234        889
13     ``scan_in[13]``, ``scan_out[13]``  clk_core  ``u_tile3`` chain 1  655         234        889
14     ``scan_in[14]``, ``scan_out[14]``  clk_core  ``u_tile3`` chain 2  655         234        889
15     ``scan_in[15]``, ``scan_out[15]``  clk_core  ``u_tile3`` chain 3  654         235        889
16     ``scan_in[16]``, ``scan_out[16]``  clk_reg   none                 0           95         95
=====  =================================  ========  ===================  ==========  =========  ======

The lengths are from the stitching reports of both levels in the release
run.

In the same run, ``scripts/scan_shift.sh`` found all 13,983 flip-flops of
the final netlists, the top's with the tile's, on the 17 chains. It shifted
patterns at 40 ns through every chain, and each chain's output followed its
input after as many cycles as the table gives. The tile's netlist alone
passed in the same way through its four chains.

Change ``scan_en`` only while both clocks run at the shift rate, between the
last shift edge and the capture edge and back. Sign-off times this change in
the mode ``scan_enable``, in which ``scan_en`` may change from 0 to 16 ns
after the mean clock arrival at the block's registers, against each clock.
Its buffer tree reaches the scan enables of 14,544 flip-flops and clock
gates, 861 reset pins through the hold-off, 51 reset tree registers and 24
SRAM enable pins. The table gives its delay from the port buffer to the scan
enable pins and the worst slack of the paths from ``scan_en``, flat across the
hierarchy (``scripts/flat_timing.tcl`` in the sign-off run of 9eee5ce).

======  ==================  =============  =============
Corner  Delay to the scan   Setup slack    Hold slack
        enables
======  ==================  =============  =============
slow    1.226 to 8.928 ns   12.819 ns      1.306 ns
fast    0.467 to 3.205 ns   19.951 ns      0.416 ns
======  ==================  =============  =============

Spare cells
-----------

Both levels hold spare groups in their base layers, so that a later fix can be
made as a metal-only ECO on this release (*Momentum stage specification*,
section Release 1.4). Each group holds two scan flip-flops, fourteen gates,
four tie cells and two antenna diodes, named ``spare_g<row>_<column>_<kind><n>``.
Every placed logic cell lies within 150 um, x plus y, of a group's middle.

=====  ======  ===========  ============================================
Level  Groups  Spare flops  Clock of the spare flops
=====  ======  ===========  ============================================
tile   28      56           ``clk_core``, ungated
top    55      110          ``clk_core``, ungated (106), and ``clk_reg``
                            beside the register block (4)
=====  ======  ===========  ============================================

The spare table is the starting point of such an ECO. ``scripts/spare_table.py``
writes it from each level's final DEF in ``make signoff``. The tables in
``doc/spares/`` are generated files, each naming the DEF that it was written
from: ``pt_tile_spares.tsv`` and
``pt_top_spares.tsv`` list every spare cell with its group, kind, master and
position, and for a flop its clock and its chain and place in it. The
group tables follow.

.. include:: spares/pt_tile_spare_groups.rst

.. include:: spares/pt_top_spare_groups.rst

A spare gate's inputs are on its group's tie cells and its output is open.
A spare flop loads 0 on every edge in functional mode and shifts in its
chain in scan mode. Spare cells draw leakage and, for the flops, clock power,
which the block power of this release includes.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final databases
into ``build/handoff/pt_tile`` and ``build/handoff/pt_top``, and reads each
view back with the tool that uses it. It reads the final files of each level
(``1_synth.v`` and ``6_final`` with the extensions ``.odb``, ``.def``,
``.v``, ``.spef`` and ``.gds``) by their content and never names the stages
that made them, so it does not rebuild the back end. Build them with
``make final-tile`` and ``make final-top`` first. A view is written again only
when the content of its inputs changes.

The figures in this section come from ``make handoff`` on the final
databases of release 1.3's release run (319002d), where both levels read back
in full. ``write_timing_model`` writes each clock tree path as the clock delay
up to the earliest or latest sink, so where that sink is a tile's clock pin
the tile's own tree is missing: release 1.3's first release run (e522e2e)
gave the top a largest rise latency of 2.228 ns at slow against 3.853 ns.
``flow/views.tcl`` therefore sets every clock tree path of a view from
``report_clock_latency -include_internal_latency`` in the same session,
keeping a written value that lies within 0.001 ns of it
(``runs/aspect.rst``, section After the release run).

The files below are in the folder of each level, with ``L`` for the level
(``pt_tile`` or ``pt_top``), ``C`` for the corner (``slow``, ``typ`` or
``fast``) and ``MODE`` for the mode (``func``, ``scan`` or ``scan_enable``).

==========================  ============================  ============  ==========================
File                        Made by                       Corner or     Read back by, against
                                                          mode
==========================  ============================  ============  ==========================
``L.gds``                   copy of                       all           KLayout: one top cell
                            ``build/L/6_final.gds``,                    ``L``, whose outline and
                            the stream that sign-off                    boundary layer (189/4)
                            reads                                       equal the die area of
                                                                        ``6_final.def``
``views/L.lef``             ``write_abstract_lef``        all           OpenROAD, beside
                            with occupied layers                        ``6_final.odb``: class
                            bloated, on                                 BLOCK, the die's size,
                            ``6_final.odb``                             every pin with its
                            (``flow/views.tcl``)                        direction, use and
                                                                        shapes, obstructions on
                                                                        every routing and grid
                                                                        layer
``views/L_C.lib``           ``write_timing_model`` on     C, func       OpenSTA, the view alone
                            ``6_final.odb`` with                        in a module with the
                            ``spef/L_C.spef``, one                      netlist's ports, against
                            OpenROAD session each                       OpenSTA on
                            (``flow/views.tcl``)                        ``netlist/L.v`` with
                                                                        ``spef/L_C.spef``
``views/L_C.insertion``     the mean ``clk_core``         C             not read back
                            insertion delay of the
                            registers, written with the
                            Liberty view
``spef/L_C.spef``           ``build/L/6_final.spef``      C             OpenSTA on
                            with its capacitance unit                   ``netlist/L.v``: every
                            scaled by 1.12 (slow),                      loaded net annotated
                            1 (typ) or 0.88 (fast)
``netlist/L.v``             copy of                       all           OpenSTA, linked with the
                            ``build/L/6_final.v``                       kit, SRAM and tile views
``netlist/L_pg.v``          ``write_verilog`` with        all           not read back
                            supplies on
                            ``6_final.odb``
                            (``flow/handoff.tcl``)
``netlist/L_synth.v``       copy of                       all           not read back
                            ``build/L/1_synth.v``
``netlist/L_synth_pg.v``    the synthesized netlist       all           not read back
                            with ``VDD`` and ``VSS``
                            ports, connected as the
                            grid stage connects them
                            (``flow/handoff.tcl``)
``sdc/L_MODE.sdc``          ``write_sdc`` after           each mode     OpenSTA on
                            reading                                     ``netlist/L.v``, read
                            ``constraints/L_MODE.sdc``                  without a warning
                            ``6_final.odb`` as the
                            final stage reads it
                            (``flow/handoff.tcl``)
==========================  ============================  ============  ==========================

Corners are those of sign-off: slow (1.08 V, 125 C, maximum RC), typical
(1.20 V, 25 C, nominal RC) and fast (1.32 V, -40 C, minimum RC). The
extraction is OpenRCX with the kit's rules, and its maximum and minimum RC
corners scale the nominal capacitance by 1.12 and 0.88 and keep the
resistance, as sign-off does. The kit gives the SRAMs no view at -40 C, so
their fast view is the one at 1.32 V and -55 C. Both final netlists leave out
the fill cells.

The Liberty views are of the functional mode with ``scan_en`` left free, so
that they carry its setup and hold for the ``scan_enable`` mode of the level
above, in whose other modes the pin is constant. They are written without the port driver, port delays, loads and derates, because the
level above supplies its own, and each clock pin carries its least and
greatest insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``). The supplies ``VDD`` and ``VSS`` appear as input
pins without timing. The top's views time the tiles by the tile's hand-off
views at the same corner. The SDC files name the reference pins of the port
delays by their instance in the final netlist, so read them with that
netlist. They carry no comments, and the reasons for the exceptions between
the clocks are given in the source constraints under ``constraints/``.

The Liberty check times every port twice in the same surroundings, once on
the view and once on the netlist with its SPEF, each corner in a session of
its own. The surroundings are the functional clocks with their trees,
``scan_en`` free, every port at time 0 of each clock and 20 fF on each
output, with no driver, derate or uncertainty. A setup figure is the period
less the setup or recovery slack of the worst path from an input to each
clock's registers, a hold figure is the negative hold or removal slack, and a
clock-to-output figure is the late or early arrival at an output. The check
fails on a port or a figure that one side lacks, on a warning, and where
setup, hold, late clock to output or the greatest insertion delay differs by
more than 0.010 ns.

The table gives the largest differences, view less netlist in ns, from
``make handoff`` on the release run's final databases. Every setup and hold
figure agrees within 0.001 ns.

========  ======  ===============  ===============  ================
Level     Corner  Clock to output  Clock to output  Least insertion
                  late             early            delay
========  ======  ===============  ===============  ================
pt_tile   slow    -0.003           +0.054           0.000
pt_tile   typ     -0.003           +0.041           0.000
pt_tile   fast    -0.003           +0.031           0.000
pt_top    slow    -0.001           +0.082           0.000
pt_top    typ     -0.001           +0.059           0.000
pt_top    fast    -0.001           +0.045           0.000
========  ======  ===============  ===============  ================

The last two columns are printed and not judged. A view holds one clock to
output, the late one, so the earliest change at an output comes before the
view says: at the top up to 0.045 ns at fast and 0.082 ns at slow, both at
``scan_out[14]``. Allow for that in a hold check at the chip against these
outputs. The least insertion delay of the top's views now includes the
tiles' own trees, as the netlist's does (3.479 ns rise at slow, where
``write_timing_model`` wrote 2.088 ns, the arrival at a tile's clock pin).
Release 1.2's and earlier views gave that arrival: balance a chip built on
them against the figures under `Clocks and resets`_.

Run ``make check-handoff`` to see each check fail on a bad input. It gives
the LEF check a tile LEF without the pin ``evt_close``, the GDS check a tile
stream cut short, and the Liberty check a slow view cut short, the slow view
relabelled as the typical one and a slow view whose largest rise clock
latency is set to 0.5 ns.

On the release run's build, all five were caught: the first by its missing
pin, the second and third by their read errors, the fourth by 195 figures
over 0.010 ns (up to 1.044 ns of clock to output) and the
last by ``latency_max`` (-1.126 ns).
