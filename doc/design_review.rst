Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Every finding below was fixed in the specification or in the
document *Interface*, and each row names the bench run or flow run that
covers it. Rows 10 and 11 were added after the review, in the same form.
Rows 12 to 17 come from the same kind of review of the segment quality cut,
the change of release 1.1, which is made as an ECO on the routed top
(*Momentum stage specification*, section Release 1.1). Their runs are those
of release 1.1, on the patched bench and on the ECO top, and each passed in
the release run of release 1.1 (``runs/quality_cut.rst``). Rows 18 to 21 come
from the review of the plan of release 1.2, the recovery of power, cells and
clock spread with the quality cut in the RTL (*Momentum stage
specification*, section Release 1.2). Rows 22 to 26 come from the review of
the plan of release 1.3, which builds the top in an outline at the
specification's aspect ratio (section Release 1.3). Rows 27 to 33 come from
the review of the plan of release 1.4, which places spare cells in the base
layers of both levels and leaves sign-off to ``signoff`` and the project's
own steps for what it does not measure (section Release 1.4).

Bench runs are named by their ``test`` plusarg. ``E`` is the number of cycles
per event and ``L`` the tile latency from ``evt_close`` to the first
candidate, as defined in *Interface*.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Events arrive one per 32 cycles, but a short event whose separator
       comes 12 cycles in, followed by a long one, gives two closes only 22
       cycles apart. The second event is dropped as an overrun, which hits
       about a third of events at random segment counts, and the latency
       depends on the segment count.
     - high
     - The input contract puts consecutive separators on a stream at least
       ``E`` cycles apart, which fixed-latency finders meet. Overrun spacing
       counts from the last accepted event.
     - top ``test=workload`` at exactly the contract rate with no drops, top
       ``test=overrun`` just under it
   * - 2
     - The last segment of tile 0 is the third word of a 13-word stream, and
       ``evt_close`` waits for the separator. The last candidate leaves 60 to
       80 cycles after the last segment, over the limit of 56.
     - high
     - Holding registers in the top keep each tile's segments and send them
       as a burst that ends with ``evt_close``.
     - tile ``test=sparse`` (``tile_latency_cycles``), top ``test=workload``
       with every sector interleaved
   * - 3
     - An event dropped as an overrun leaves its segments in the tile's
       loading bank, and the next event is evaluated on them.
     - high
     - Follows from 2. A dropped event is discarded in the top and never
       reaches a tile.
     - top ``test=overrun``, event after a dropped one
   * - 4
     - With depths 10, 20 and 30 and a fill mask per stream, inner and middle
       start on one event and outer on the next. The first close mixes two
       events and flags an alignment error on a correct start.
     - medium
     - One fill mask for all feeders, ending when the deepest buffer is
       filled. Each stream then discards its words up to its first
       separator.
     - top ``test=fill``
   * - 5
     - ``RUN`` is cleared while an event drains, and the next calibration
       write reaches the core while the output stage reads the same
       single-port macro.
     - high
     - ``STATUS.BUSY`` stays 1 until the last track word. A table or depth
       access with ``RUN`` 0 and ``BUSY`` 1 is held until ``BUSY`` falls.
     - top ``test=stop``
   * - 6
     - The core reset synchronizer drives about 1,900 reset pins, about 80
       times the fanout limit of 24. Cloning the synchronizer stage would let
       parts of the domain leave reset on different cycles.
     - medium
     - A reset distribution tree of registers follows the core synchronizer,
       with at most 24 loads each and every leaf at the same depth. The
       register port side, with few reset pins, is reset straight from its
       synchronizer. Data registers qualified by a valid bit carry no reset.
     - ``scripts/reg_fanout.tcl`` on the placed databases of both levels, top
       ``test=reset`` at the minimum reset length
   * - 7
     - The requirements accept ``LANES`` from 1 to 4, but the plan refused 3.
     - medium
     - Rotating schedule, in which lane ``l`` serves seed ``(t + l) mod 4``,
       and ``ceil(64/LANES)`` cycles per event. ``LANES`` is chosen among the
       values that meet the latency limit.
     - ``scripts/tile_lanes.sh`` for ``LANES`` 1 to 4
   * - 8
     - ``scan_en`` is registered at the tile pins. The tile starts shifting a
       cycle late, and its own chain data toggles its scan enable during the
       shift.
     - high
     - ``clk_core``, ``rst_core_n``, ``scan_en`` and ``scan_in`` are exempt
       from the pin register rule, and ``scan_en`` passes through buffers
       only.
     - scan shift simulation through every chain of the top with the tile
       netlists, once the chains are stitched
   * - 9
     - The tile's Metal5 straps run parallel to the Metal1 rails. At a
       75.6 um pitch only one row in twenty is connected, and the grid check
       fails.
     - high
     - The tile's Metal5 straps lie over the rails, tied down by via stacks.
       TopMetal1 from the top is the vertical conductor.
     - ``signoff run`` grid and ir checks of the tile, ir check of the top
   * - 10
     - A burst whose length follows the segment count breaks the fixed
       latency and overruns the tile at a legal event rate. A four-slot burst
       followed 32 cycles later by a one-slot burst gives closes 29 cycles
       apart at the tile, and the latency varies by 3 cycles with the segment
       count.
     - high
     - The burst is always exactly four slots, with unused slots invalid and
       ``evt_close`` on the fourth. The latency from the last real segment is
       then at most ``L + 6``, 52 cycles at ``LANES = 2``.
     - tile ``test=sparse``, top ``test=workload``
   * - 11
     - ``RUN`` is cleared while an event can never close, because one stream
       is a separator short. ``BUSY`` stays 1 for ever, and the held register
       access hangs the port.
     - high
     - Clearing ``RUN`` discards the event that is loading. ``BUSY`` covers
       only closed and accepted events, whose drain ends by edge
       ``C + 22 + L``.
     - top ``test=stop``
   * - 12
     - The ECO copies its cones from the synthesized netlist, whose new flops
       are plain ``sg13g2_dfrbpq_1`` cells without scan pins. Scan
       replacement cannot run once the grid is built, and stitching picks
       flops by their scan pins, so the 24 new flops would stay off every
       chain without any check noticing.
     - high
     - The ECO creates the new flops directly as the released scan flop,
       takes their scan enables from the ``scan_en`` tree within its fanout
       limit and stitches them into chains of their clock. The scan shift
       simulation fails on any flop that is on no chain.
     - ``scripts/scan_shift.sh`` through all 17 chains of the ECO netlist,
       and ``make check-scan-script`` on that netlist, which takes one flop
       off its chain and must see the script fail
   * - 13
     - The cut ends on write data bit 31 of each alignment buffer, an SRAM
       input behind a ``sram_pin_buffer`` and not a register. Copying only
       the cones of the changed registers leaves bit 31 on the port valid, so
       nothing is ever cut, and only an equivalence check on the macro
       inputs shows it, after the routed ECO.
     - high
     - The three SRAM pins are end points of the ECO, and the new gate goes
       ahead of each pin buffer.
     - ``equiv`` and ``rtl`` of the ECO top's sign-off (macro inputs), and
       the patched top bench's ``test=quality`` on the final netlist
       (``gatesim``)
   * - 14
     - The released ``regmap`` run writes all ones to ``0x000B`` as an
       unmapped address and expects 0 back. On the patched RTL ``QUAL_MIN``
       reads ``0x000F0F0F`` and the run fails.
     - medium
     - The patch moves ``0x000B`` from the unmapped addresses into the
       register checks of ``regmap``, so not every released run passes
       unchanged.
     - patched top bench ``test=regmap``
   * - 15
     - Bits 25 to 28 of the segment ports are unread in release 1.0, so they
       have no port buffer and no edge diode. The copied cones would drive
       the new flops straight from the pins, the ``electrical`` check fails
       on 12 ports, and no antenna rule covers the chip's wire into them.
     - medium
     - The ECO gives each of the 12 nets the port buffer and edge diode that
       the released flow gives every read input, counted in the
       ``cells_added`` goal. The ECO's list of unread inputs drops those
       bits.
     - ``electrical``, ``structure`` and ``antenna`` of the ECO top's
       sign-off, and ``scripts/antenna_strict.sh`` on its GDS
   * - 16
     - Inner threshold 8. Sector 0 gets segment A of quality 3 and then B of
       quality 12. A is cut, B takes slot 0 and its tracks give inner index
       0, where counting every segment in arrival order gives 1. A fifth
       segment behind a cut one would go out as index 3.
     - medium
     - Indices count the segments that pass the cut, in arrival order, and
       the track merger applies the same thresholds (*Integration notes*,
       section Track merger). Keeping a slot for each cut segment was
       rejected, because poor segments would then push good ones out as
       overflow.
     - patched top bench ``test=quality``, indices against the model with
       cut segments before kept ones and a fifth segment behind a cut one
   * - 17
     - ``QUAL_MIN`` built like the depths would inherit their refusal of a
       zero write. Writing 0 to turn the cut off, or a value with the inner
       field at 0, would be refused and set ``STATUS.CONFIG``.
     - low
     - The zero rule does not apply to ``QUAL_MIN``.
     - patched top bench ``test=quality`` and ``test=regmap``, with writes
       of 0 and of one field alone, read back
   * - 18
     - The lock held release 1.0's ``rtl/`` and ``tb/``, while release 1.2
       applies the quality cut to both and changes the feeder again, so the
       ``lock`` check would fail on every landing.
     - high
     - The lock holds release 1.1's top bench and no longer holds ``rtl/``.
       The fold, the new lock and the regenerated top cases land together.
     - ``signoff run ... --only lock`` in CI
   * - 19
     - The floorplan sizes each core from the cell area after tie repair.
       Shared tie cells remove about 2,150 tie cells from each tile and
       3,150 from the top before that sum, so both outlines shrink and the
       pins move with the edges. Keeping the outlines would leave the tile
       near 56% instead of the starting 58%.
     - high
     - The outlines follow the starting utilization (58% tile, 52% top) from
       the new cell area. Pin names, sides and order stay, and the
       *Integration notes* give the new outlines.
     - ``scripts/check_floorplan.tcl`` in CI and in ``make signoff``, the
       ``die_area_um2`` goals of both levels
   * - 20
     - With the offset table read only for present segments, its entry
       register holds a stale entry on idle cycles, and ``word_data`` and
       ``table_read_data`` carry it. A proof that the feeder's outputs equal
       release 1.1's fails on the first idle cycle.
     - medium
     - The proof is stated per output: valid, separator and sector equal on
       every edge, data equal on a valid segment, table read data equal
       where the register block samples it.
     - ``tests/mutants/feeder_read_enable`` in ``make prove-mutants``, seen
       to fail with ``feeder_drop_read.patch``, and the top bench on RTL and
       netlists
   * - 21
     - The 0.35 ns skew target against release 1.1's terms: 0.240 ns inside
       a tile, branch means left up to one ``sg13g2_buf_4`` step apart by
       the trim rule, and 0.454 ns across the output stage's gated
       branches. A shallower tile tree under a fixed buffer spacing shrinks
       none of them.
     - medium
     - The skew is budgeted by term in the specification's clocking section,
       the branches are balanced with steps of one small buffer, and the
       leaves are sized to their branch's median; at the top both run again
       on the global routes.
     - ``scripts/clock_tree.tcl`` in ``make signoff``, which fails over
       0.35 ns and prints each term; the release run of 9cadeef measured
       0.381 ns, a miss that stands in ``signoff/pending``
   * - 22
     - North pin gaps sized at about 64 um for about 60 pins each. The west
       group has 69 pins (``clk_core``, ``rst_core_n``, ``scan_en``, 17
       ``scan_in``, 17 ``scan_out`` and 32 ``reg_wdata``), which need
       65.28 um at two Metal4 tracks, more than such a gap leaves inside its
       margins. Pin placement fails, and the fixed order forbids moving pins
       to the east group.
     - high
     - Each gap is sized from its own pin count at two tracks a pin plus
       6 um at each end: 78.24 um for the west group and 62.88 um for the
       east group's 53.
     - the top's floorplan stage, which stops when a row of pins does not
       fit, ``scripts/check_floorplan.tcl`` (pin sides) and
       ``scripts/pin_order.py`` in ``make signoff``
   * - 23
     - The rule that no clock net crosses a macro row through a gap
       excludes every route. The SRAMs block Metal1 to Metal4 and Metal5
       runs east and west, so the clock trunk and the segment buses can
       reach the lower band only through a gap of the table row.
     - medium
     - The trunk is named: it drops once, through the gap between the inner
       and middle offset tables. Only gaps narrower than the two halos are
       closed, and every branch and leaf net stays in one band.
     - the clock nets across the table row, listed in the reports of the
       clock tree, routing and ECO stages, and the global-route trial of
       the new outline (``runs/aspect.rst``)
   * - 24
     - The chip's tree and the port budgets are balanced against the
       block's mean insertion delay at its registers, 3.699 ns at slow and
       1.525 ns at fast in release 1.2. A shallower top tree can lower it
       by up to the tile's own 1.39 ns, and a chip balanced to release 1.2
       would then see its segment inputs and track words move against the
       clock.
     - medium
     - The mean insertion is held within 0.10 ns of release 1.2's by delay
       cells ahead of the trunk, sized on the global routes. Any other
       figure is an interface change that the *Integration notes* state.
     - the insertion table of the *Integration notes* from the release run,
       and the port budget and clock checks of ``signoff``
   * - 25
     - The plan blames the failed clock gathering of release 1.2 on the band
       height, but keeps the feeder band at 128.52 um while the core
       narrows by about 85 um. The feeder band loses about 5% of its room,
       and branches gathered into it would meet the same congestion.
     - medium
     - The feeder band's height is decided by a global-route trial of the
       new outline, with the congestion of both bands read.
     - the global-route trials in ``runs/aspect.rst``
   * - 26
     - The plan's outline figures were taken from release 1.2's die, not its
       core: the core is 3.681 mm², the cells about 0.35 mm², the lower
       band 136.08 um and the tile row 2,188.32 um. No target fails, but the
       clock and multiplexer arguments rested on the wrong figures.
     - low
     - The figures are restated as the floorplan stage computes them, with
       rows and sites rounded.
     - the floorplan stage log of the release run and the outline in the
       *Integration notes*
   * - 27
     - The plan gave each spare group one tie-high and one tie-low cell. A
       group has 32 tied pins (28 gate inputs, 2 flop data inputs and 2
       flop resets), so every tie cell would drive 12 to 16 pins, over the
       Liberty fanout of 8, and repair cannot split a ``dont_touch`` tie.
       The plan's cell count and area per group were low for the same
       reason.
     - high
     - Each group holds four tie cells, three low and one high, with 8 pins
       each at most: 20 counted cells and about 305 um² a group.
     - ``scripts/fanout.tcl`` on both final databases, which counts tie
       nets; ``scripts/spare_check.tcl``; ``scripts/cell_counts.tcl`` with
       the spares on a line of their own; the utilization of
       ``scripts/check_floorplan.tcl``
   * - 28
     - The plan dropped ``scripts/fanout.tcl`` as a repeat of the
       ``electrical`` check. That check leaves out nets at a constant value
       and does not count antenna diodes as loads, so an overloaded tie net
       (row 27) would pass sign-off with no step failing.
     - high
     - ``scripts/fanout.tcl`` stays in ``make signoff`` as the measure of
       the nets that ``signoff`` leaves out.
     - ``scripts/fanout.tcl`` in ``make signoff``
   * - 29
     - With ``scripts/antenna_strict.sh`` removed, nothing measures whether
       the 10% antenna margin of the top's ECO stage is enough. Release
       1.3's first release run signed off while that deck read one gate at
       200.4 against 200.
     - medium
     - Not taken. The ``antenna`` check of ``signoff`` is the sign-off for
       antennas, and the strict deck was an edited copy of the kit's deck.
       The margin of 10% covers the 1.2% by which the two counts differed
       and is stated in the specification. A later metal-only ECO has a
       sign-off run of its own with the ``antenna`` check.
     - the ``antenna`` check of ``signoff`` on both levels
   * - 30
     - About nine in ten flops are clock gated (2,292 of 2,563 in a tile),
       and at 26 of the tile's 28 grid points the nearest register is gated.
       A spare flop clocked like its nearest register would load only in
       that stage's enabled cycles, so an ECO register that loads every
       cycle would still need a clock change.
     - medium
     - Spare flops are clocked from the ungated root of ``clk_core``, or of
       ``clk_reg`` where the nearest register is in the register block,
       before clock tree synthesis, so the tree builder reaches them and the
       skew target holds with them.
     - ``scripts/clock_tree.tcl`` (skew over every sink, spares included);
       ``scripts/spare_check.tcl``; the spare table's clock column
   * - 31
     - The plan dropped ``scripts/density.sh`` as a repeat of the ``drc``
       check, but neither level's configuration sets ``density = true``, so
       no step would judge the maximum-density rules, which fill cannot
       repair.
     - low
     - Both levels' GDS are filled with the kit's fill script and both
       configurations set ``density = true``; the project's density step
       then goes.
     - the ``drc`` check of ``signoff`` on both filled GDS
   * - 32
     - Spare kinds taken from the cell table of the synthesized netlists
       would lose the scan flop and the antenna diode, since those netlists
       hold only plain flops and no diodes.
     - low
     - The kinds are taken from the final netlists.
     - the spare table of both levels from the release run
   * - 33
     - The plan held the mean insertion to release 1.3's 3.748 ns, while the
       *Integration notes* give 3.699 / 1.525 ns as the interface since
       release 1.2. A figure of 3.84 ns would pass the plan and miss the
       notes by 0.141 ns.
     - low
     - The reference stays 3.699 / 1.525 ns.
     - the insertion table of the *Integration notes* from the release run
