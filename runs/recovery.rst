Release 1.2: power, cell and clock recovery
===========================================

Release 1.2 rebuilds both levels with the quality cut in the RTL and takes back
power, cells and clock spread (*Specification*, section Release 1.2). This
record covers the development runs that decided the flow, in a build of their
own with 8 threads (6 for the top's separate stage runs), the first release
run (fe326b6), the top's closure after it and the second release run
(9cadeef), which is release 1.2's run of record.
Release 1.1's figures come from its release build, rebuilt from a6c6bb7.

Development runs
----------------

Tile, first run. Tie cells shared by 8 (2,461 constant-1 pins on 340 tie
cells after placement, 2,476 tie cells in release 1.1), the clock tree sized
and balanced by ``flow/clock_sizing.tcl`` in its first form (trunks
``sg13g2_buf_8``, leaves to their branch median, delay cells at the gates).
The routed tile had 0.238 ns of clock spread at slow, hold +0.058 ns at fast,
and ``signoff`` failed ``electrical`` on one register output::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst g_lane[0].u_lane.s1_phi_outer[10]$_DFF_P_/Q 9 (at most 8)

An antenna diode from the repair on the global routes was the ninth load. The
flow now repairs the nets that diodes take over the limit and routes the tile
globally again (``repair_after_diodes``).

Tile, second run. The ungated registers spread most (1.486 to 1.769 ns at
slow), and the early ones hung on trunk stages: ``clkbuf_3_6_0_clk_core_regs``
drove one register beside six leaves. Such registers now get a leaf of their
own, and the tree builder leaves out its dummy loads, which had kept 141 leaves
per tile at ``sg13g2_buf_8`` because they load no register. The spread fell to
0.166 ns after clock tree repair and 0.201 ns once routed. ``signoff`` then
failed ``clocks`` on the clock slew at the typical corner::

   fail slew/func/typ_1p20V_25C: 163.91 ps (at most 150), best_curvature[43]$_DFF_P_/CLK; 7 of 2563 pins over

The leaf in front of those pins read 0.269 ns at slow on placement estimates.
The sizing now steps up every clock buffer over 0.20 ns there. Tile power on
the workload was 11.35 mW against 12.47 mW in release 1.1.

Top, first run. Global routing ran for 15 minutes of extra iterations without
removing its overflow. The largest net had 891 pins: synthesis gives each
constant one tie cell, the constant 0 also drives ``trk_data[30]``, and the
tie step kept any tie net that reaches a port whole, with every SRAM BIST pin
on it. The tie step now keeps only the port on that tie cell and shares the
other pins like the rest (890 pins on 112 tie cells).

Top, second run. With that fixed, global routing still overflowed for more
than 27 extra iterations (10 minutes), against 5 in release 1.1. The derated
resources had dropped by 4% with the smaller core (Metal2 190,361 against
197,851). A global route of the same placement with the adjustments lowered
to 0.38 on Metal2 and 0.28 on Metal3 ended in 62 s with no overflow at 25%
use (Metal3 39%, Metal4 8%), so the top routes with those.

Top, third run. Global routing passed, and the repair after the antenna
diodes inserted 12 buffers, but the second global route of the whole top
ended in congestion::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The top now leaves those nets to the repair on the extracted routes
(``flow/eco_pt_top.tcl``), which routes only what it changes and now also
releases the scan enable's case analysis for its fanout repair.

Clock tree sizing
-----------------

Trials of the tile's tree on one placement, at slow on placement estimates,
with the clock buffers' power from the session's own estimate:

=====================================  =========  ============  ==========
Tree                                   Spread     Buffers       Power
=====================================  =========  ============  ==========
every stage ``sg13g2_buf_8`` (1.1)     0.279 ns   758           5.69 mW
builder with ``buf_8`` root,           0.412 ns   773           4.50 mW
``buf_4`` tree and ``buf_2`` sinks
``buf_4`` root, ``buf_2`` elsewhere    0.554 ns   641           3.21 mW
every leaf ``buf_2``, trunks kept      0.580 ns   758           4.16 mW
leaves sized to the branch median,     0.237 ns   789           4.37 mW
trunks ``buf_8``, gates balanced
=====================================  =========  ============  ==========

A smaller tree buffer saves power, but the builder balances only the latest
register of each branch, and uniform small leaves spread with their loads.
Trunks at ``sg13g2_buf_4`` under sized leaves gave 0.44 ns. The flow keeps
the builder's ``sg13g2_buf_8`` trunks and sizes each leaf.

Power by cell kind
------------------

``scripts/power_kinds.py`` sums ``signoff``'s per-instance power table of the
workload run (typical corner, ``test=workload`` activity) by cell kind.
Release 1.1 is its release build (the ECO top); release 1.2 is the first
release run below (tile of the clean run, top of the same run before its
repair-stage rerun). The second release run, release 1.2's run of record,
has the same tile and a top of 50.72 mW (96.12 mW for the block), its
figures under Second release run.

==============================  ===========  ===========  ===========  ===========
Kind (mW)                       Tile 1.1     Tile 1.2     Top 1.1      Top 1.2
==============================  ===========  ===========  ===========  ===========
registers                       6.65         6.65         13.60        13.45
clock tree buffers              3.89 (899)   2.71 (700)   7.90 (1317)  7.20 (1220)
of which CTS delay buffers      0.33 (23)    0.41 (28)    1.39 (102)   1.56 (110)
of which trim or balance cells  0.00         0.12 (37)    0.40 (58)    0.53 (146)
of which dummy loads            0.04 (141)   0 (0)        0.13 (189)   0 (0)
clock gates                     0.13         0.13         0.13         0.13
two-port alignment buffers      --           --           24.24        24.24
one-port offset tables          --           --           10.44        0.64
calibration table               --           --           0.20         0.20
logic, buffers and inverters    1.80         1.86         4.20         4.36
total                           12.47        11.35        60.72        50.24
==============================  ===========  ===========  ===========  ===========

The block draws 4 x 11.35 + 50.24 = 95.64 mW on the workload against
110.60 mW in release 1.1 and the goal of 100 mW. The offset tables give
9.80 mW, more than the plan's estimate of 7.8 mW, and the clock trees
5.41 mW (tile 1.18 mW each, top 0.70 mW). The tool's lines::

   power_kinds: block 110.60 mW = 4 x 12.47 + 60.72
   power_kinds: block 95.64 mW = 4 x 11.35 + 50.24

First release run
-----------------

``make signoff`` with ``THREADS=8`` from a fresh checkout of fe326b6 and an
empty ``build/``. Three earlier release runs were stopped at the top's global
route, each for a cause above or for an overflow of 11 on Metal5 with the new
adjustments, which Metal5 at 0.05 removed. The tile::

   SIGNOFF PASS pt_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS pt_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The top failed its electrical check on one stage of the rank gate's tree::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_output.rank_clock/X 16 (at most 8)

The project's steps on the final databases::

   tile_lanes: PASS
   four_state netlist: PASS
   scan_shift pt_tile: PASS
   scan_shift pt_top: PASS
   FAIL aspect             1.707 (die 2529.1 x 1481.8 um), target 1.60 within 5%
   PASS every register output drives at most 24 loads
   cell_counts: FAIL, place3587 in build/pt_top/6_final.odb drives nothing and is on no clock net
   fanout: PASS, every net of build/pt_tile/6_final.odb within its Liberty max_fanout
   fanout: FAIL, 2 nets drive more loads than the Liberty max_fanout in build/pt_top/6_final.odb
   flat_timing slow: FAIL, setup -0.065 ns below 0.20 ns
   flat_timing fast: PASS, setup 1.656 ns (at least 0.00), hold 0.075 ns (at least 0.05)
   clock_tree func slow: term a, largest spread inside a tile 0.201 ns (u_tile1)
   clock_tree func slow: term b, spread of 64 branch means 0.238 ns (u_output.u_rank_gate.u_icg 3.341 to u_output.gen_capture[3].u_capture_gate.u_icg 3.579)
   clock_tree func slow: term c, largest spread inside a gated top branch 1.163 ns (u_output.gen_capture[3].u_capture_gate.u_icg)
   clock_tree func slow: spread inside the top's ungated registers 0.456 ns
   clock_tree func slow: FAIL, clk_core skew 1.163 ns over 13902 sinks, above 0.35 ns
   output_rank: PASS

The skew comes from the output stage's capture trees. The tree builder joins
each capture gate's 204 registers with clock wires of 400 to 1,100 um, and
one leaf hangs 700 um from its parent. On placement estimates the branch read
3.47 to 3.67 ns at slow; extracted, the leaf behind that wire arrives at
4.45 ns. The flat setup miss is the recovery check of the core reset
synchronizer: 3.0 ns of input budget from the registers' mean arrival, then a
0.587 ns hold buffer (``sg13g2_dlygate4sd3_1``) that hold repair put on the
port and a ``sg13g2_buf_1`` port buffer.

Repair stage rerun
------------------

The top's repair stage (``flow/eco_pt_top.tcl``) was changed to remove the
buffers that drive nothing and to split every clock stage over the fanout
limit, and run from ``9_route`` on a copy of the release build (ec0ba6f).
Its first try stopped on the database edits::

   [ERROR EST-0104] inconsistent parasitics state

With the estimates and the extraction read again after the edits it ran
through, but the top's sign-off came out worse::

   fail setup/func/slow_1p08V_125C: -0.20887 ns (at least 0), u_output.position[2]$_DFF_PN0_/Q to u_output.head[26]$_DFF_P_/D
   fail slew/func/slow_1p08V_125C: 2 pins over; worst _14443_/A 2.529 ns (at most 2.507)
   SIGNOFF FAIL pt_top (not signed off): 27 passed; failed: slack, electrical, goals, record

Its fanout and cell count passed, but the change was taken back.

Top closure
-----------

Runs after the first release run, each on the release placement of the top
(the tile unchanged, content stamps equal) with 6 or 8 threads, judged at the
tree, at global route and on the extracted routes.

Clock tree. The late leaf of the first release run hangs on
``clknet_3_5_1_u_output.gen_capture[3].capture_clock``, driven by an
``sg13g2_buf_16`` north of the offset-table row (1,869, 1,283 um) for five
leaves south of it (x 1,982 to 2,351 um, y 966 to 1,022 um). The only
crossing near them is the 39 um gap between the outer offset table and the
calibration table, and the routed net is about 4 mm long (Metal2 2,146 um,
Metal3 959 um, Metal4 167 um, Metal5 709 um), 0.82 pF, 1.43 ns to the leaf.
The global routes of that run already read the spread at 0.991 ns (placement
estimates 0.298 ns).

- Buffers gathered into the band of their loads. Each clock buffer whose
  loads all lie in one band between or across the macro rows, while it lies in
  another, moved to the centre of its loads. 256 buffers moved in four rounds;
  after the sizing and balance the tree spread 0.484 ns at slow on placement
  estimates (0.298 ns without), and setup after repair read -0.292 ns
  (+0.567 ns without). Global routing ran for more than 40 extra iterations
  and then a second pass with the clock nets' non-default rules dropped; the
  run was stopped and the step taken out.
- One capture gate for each tile and seed (16 gates of 51 registers instead of
  4 of 204), in ``rtl/pt_output.sv``. The top bench, coverage and mutants
  passed on it. At the tree, setup after repair was +0.587 ns and the spread
  0.327 ns; global routing ran through 50 extra iterations and into a second
  pass at both the old and the new adjustments (over 25 minutes each) and was
  stopped. The RTL change was taken back.
- Balance on the global routes (``flow/route_pt_top.tcl``). After global
  routing, the leaves are sized again against their branch median and the
  branches brought to one mean, each round routed again incrementally. On the
  release placement the branch means moved from 3.400 to 3.819 ns to 3.719 to
  4.026 ns and the top's registers spread 0.437 ns at slow on the global
  routes. Once routed and extracted, the flat skew was 0.381 ns (first release
  run 1.163 ns)::

     clock_tree func slow: term a, largest spread inside a tile 0.202 ns (u_tile1)
     clock_tree func slow: term b, spread of 64 branch means 0.171 ns (...)
     clock_tree func slow: term c, largest spread inside a gated top branch 0.297 ns (u_output.gen_capture[0].u_capture_gate.u_icg)
     clock_tree func slow: spread inside the top's ungated registers 0.380 ns
     clock_tree func slow: FAIL, clk_core skew 0.381 ns over 13902 sinks, above 0.35 ns

  The 26 latest leaves (3.85 to 3.96 ns) all lie under the calibration table,
  east of x = 2,097 um, behind ``sg13g2_buf_16`` drivers fed through the
  narrow gap; the earliest (3.58 to 3.60 ns) lie along the upper channel.
- Earliest sinks raised on the extracted wires, in the ECO. A leaf of the top
  whose earliest register, or a tile whose mean insertion less 0.10 ns, lay
  more than 0.32 ns before the latest sink got an ``sg13g2_buf_1`` in front,
  where that kept it under the latest: 55 leaves and tiles. The top's
  registers spread 0.363 ns on the ECO's extraction (0.380 ns without), but
  ``signoff`` read the top's setup at +0.091 ns against +0.299 ns without, on
  the head multiplexer path below. The step was taken out.

Global routing. With the tree two buffers larger (the rank gate's split) the
adjustments of the first release run, 0.38 on Metal2 and 0.28 on Metal3, left
an overflow of 1 after 50 extra iterations::

   violation type: Horizontal congestion
   	comment: capacity:8 usage:9 overflow:1
   	bbox = (1641.6000, 1080.0000) - (1648.8000, 1087.2000) on Layer -

at the south-west corner of the outer offset table. At 0.32 and 0.22 it
routed after 23 extra iterations with no overflow, and detailed routing ended
with no violation.

Estimates after the balance. Estimated from the global routes alone after the
balance's database edits, the next repair stopped::

   [ERROR EST-0104] inconsistent parasitics state

The route stage now estimates from placement, then from the global routes.

Antennas. One round of antenna repair after detailed routing left one net of
24; the route stage now repairs up to three rounds, as the ECO does.

Setup. The top's worst path at slow, in both release runs, is
``u_output.position[2]`` to ``u_output.head[26]`` through the head
multiplexer, where an ``sg13g2_a22oi_1`` drives 0.18 to 0.19 pF of wire and
takes 2.2 to 2.3 ns; setup repair resizes five cells on it and stops
(``RSZ-0062``). With setup repaired to 0.3 ns at global route and in the ECO,
``signoff`` read the top at +0.299 ns (first release run +0.041 ns) and the
flat check +0.179 ns. Slews held to 1.5 ns at slow in the ECO repaired 118
drivers (65 resized, 57 buffers), but with 1,059 nets routed again a capture
register's output came to 0.385 pF and a capture leaf to 1.31 ns, and the
ECO's extraction read setup -1.457 ns and hold -0.383 ns. That limit was
taken out.

Fanout. The rank gate's root, which the tree builder left driving 16 stages,
is split in two groups of 8 after the tree is built
(``split_wide_clock_nets``); sign-off's electrical check passed on the
development top. One route-stage repeater, ``wire5962``, came to 4 registers
and 5 antenna diodes; the ECO now puts the farthest gates of any net over 8
loads, diodes counted, behind a buffer and routes them again. In the run with
the 1.5 ns slew limit one net, ``gen_feeder[2].u_feeder.word_data[16]``, came
to one gate and 12 diodes; where a net's loads are mostly diodes, a repeater
halfway to its gates takes them and the diodes come off. That run put 8
buffers so, and the top's fanout check passed on it. The limit buffers for
slew and load take at most 6 loads each.

Second release run
------------------

``make signoff`` with ``THREADS=8`` from a fresh checkout of 9cadeef and an
empty ``build/``, 78 minutes (09:45 to 11:03). An earlier start on 479297d
was stopped in the tile's flow, because the ECO's fanout step of that commit
stopped on a net of one gate and 12 diodes in a development run. The top's
tree, global route and ECO repeated those of the development run on the same
placement (the tree's report equal line for line). The verdicts::

   SIGNOFF PASS pt_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS pt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

and, each in its own ``--out`` on that build::

   SIGNOFF PASS pt_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS pt_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's figures: setup +0.304 ns at slow, hold +0.111 ns at fast, power
96.12 mW on the workload. The ECO's own extraction read setup +0.185 ns and
hold +0.095 ns, with one buffer put behind a net over 8 loads. The project's
steps, ``signoff steps: 4 failed``::

   tile_lanes: PASS
   four_state netlist: PASS
   scan_shift pt_tile: PASS
   scan_shift pt_top: PASS
   FAIL aspect             1.707 (die 2529.1 x 1481.8 um), target 1.60 within 5%
   FAIL 1 register outputs drive more than 24 loads
   cell_counts: PASS, 79989 cells placed in 4 tiles and the top, within 76950 to 85050
   fanout: PASS, every net of build/pt_tile/6_final.odb within its Liberty max_fanout
   fanout: PASS, every net of build/pt_top/6_final.odb within its Liberty max_fanout
   flat_timing slow: FAIL, setup 0.185 ns below 0.20 ns
   flat_timing fast: PASS, setup 1.581 ns (at least 0.00), hold 0.075 ns (at least 0.05)
   clock_tree func slow: FAIL, clk_core skew 0.381 ns over 13902 sinks, above 0.35 ns
   clock_tree func fast: PASS, clk_core skew 0.263 ns over 13902 sinks
   output_rank: PASS
   antenna_strict pt_tile: 0 violations in 31 rules checked, 120 s
   antenna_strict pt_top: 0 violations in 31 rules checked, 467 s

The register over 24 was ``gen_feeder[1].u_feeder.word_data[17]``: 15
registers through a chain of repair buffers to the holding registers of
tiles 2 and 3, and 20 antenna diodes on that chain, which the script
counted as loads. The specification counts register fanout on the placed
database, where there are none, so ``scripts/reg_fanout.tcl`` now leaves
antenna diodes out (828d94a). Run again on the release run's databases, and
on release 1.0's placement without register copies as the bad input::

   PASS every register output drives at most 24 loads      (top, worst 21)
   PASS every register output drives at most 24 loads      (tile, worst 21)
   FAIL 34 register outputs drive more than 24 loads       (merged tile placement)

The check's other steps are unchanged; the three other failures stand in
``signoff/pending``. ``make handoff`` then built and read back the views of
both levels (``handoff: both levels built and read back``).

Clock tree cells of the routed databases by master, from
``scripts/cell_counts.tcl`` (all is 4 tiles and the top)::

   sg13g2_buf_1            tile 40     top 119    all 279
   sg13g2_buf_2            tile 382    top 399    all 1,927
   sg13g2_buf_4            tile 49     top 95     all 291
   sg13g2_buf_8            tile 228    top 590    all 1,502
   sg13g2_buf_16           tile 1      top 21     all 25
   sg13g2_dlygate4sd1_1    tile 0      top 109    all 109
   sg13g2_slgcp_1          tile 38     top 59     all 211

Power by kind on the workload, top of this run (tile as in the first run)::

   registers 13.45 mW, clock tree buffers 7.34 mW (1,224: 110 CTS delay
   buffers 1.57 mW, 150 balance cells 0.44 mW, 7 SRAM clock buffers
   0.05 mW), clock gates 0.13 mW, alignment buffers 24.24 mW, offset tables
   0.64 mW, calibration table 0.20 mW, logic, buffers and inverters 4.72 mW;
   total 50.72 mW
   power_kinds: block 96.12 mW = 4 x 11.35 + 50.72

Cells
-----

``scripts/cell_counts.tcl`` stopped on the first release run's unloaded top
buffer before its tables. On the top of the repair-stage rerun above, which
removes that buffer and changes nothing before it, it passes, and its tables
give the classes before and after (release 1.1 from its release build, routed ECO top)::

   cell_counts: FAIL, 92115 cells placed in 4 tiles and the top, outside 76950 to 85050
   cell_counts: PASS, 79989 cells placed in 4 tiles and the top, within 76950 to 85050

=========================  ============  ============  ============  ============
Routed cells               Tile 1.1      Tile 1.2      Top 1.1       Top 1.2
=========================  ============  ============  ============  ============
tie cells                  2,476         346           4,501         694
port buffers               116           116           230           242
SRAM pin buffers           --            --            310           310
repair and fanout buffers  730           752           1,886         1,986
hold buffers               86            127           1,004         1,478
clock tree buffers         735           635           968           964
clock delay buffers        23            28            102           110
trim or balance cells      0             37            58            146
dummy loads                141           0             189           0
all cells                  18,226        15,960        25,690        22,322
=========================  ============  ============  ============  ============

The placed total is 79,989 (4 x 15,123 + 19,497). Repair and port buffers are
kept as the flow made them: fanout repair holds every driver to 8 loads, the
tiles' outputs included, and the SRAM pin buffers hold the SRAM input timing
of release 1.0. Hold buffers grew at the top, from 1,004 to 1,478, with the
0.08 ns margin and the wider clock spread of the capture trees.

In the second release run the top's routed cells are: tie cells 694, port
buffers 242, SRAM pin buffers 310, repair and fanout buffers 1,972, hold
buffers 1,465, clock tree buffers 964, clock delay buffers 110, balance cells
150, no dummy loads, 22,399 in all; the placed total is again 79,989 and the
routed total 86,239 (``cell_counts: PASS``).

Clock tree cells by master after routing in the first release run
(``scripts/cell_counts.tcl``; the second is under Second release run); by
level, ``scripts/clock_tree.tcl`` writes ``tree_levels.rst`` beside its report:

=========================  ============  ============
Master                     Tile 1.2      Top 1.2
=========================  ============  ============
``sg13g2_buf_1``           40            110
``sg13g2_buf_2``           382           386
``sg13g2_buf_4``           49            119
``sg13g2_buf_8``           228           545
``sg13g2_buf_16``          1             14
``sg13g2_dlygate4sd1_1``   0             47
clock gates                38            59
=========================  ============  ============

In release 1.1 every clock buffer of both levels was ``sg13g2_buf_8`` (767 per
tile, 1,091 at the top), apart from 65 ``sg13g2_buf_4`` and one
``sg13g2_buf_16`` at the top, with 132 and 160 inverters as dummy loads.
