Release 1.2: power, cell and clock recovery
===========================================

Release 1.2 rebuilds both levels with the quality cut in the RTL and takes back
power, cells and clock spread (*Specification*, section Release 1.2). This
record covers the development runs that decided the flow, in a build of their
own with 8 threads (6 for the top's separate stage runs), and the release run.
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
builder with ``buf_8`` root, ``buf_4``  0.412 ns   773           4.50 mW
tree and ``buf_2`` sinks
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
Release 1.1 is its release build (the ECO top); release 1.2 is the release
run below (tile of the clean run, top of the same run before its repair-stage
rerun).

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

Release run
-----------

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

Cells
-----

``scripts/cell_counts.tcl`` stopped on the release run's unloaded top buffer
before its tables. On the top of the repair-stage rerun above, which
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

Clock tree cells by master after routing (``scripts/cell_counts.tcl``); by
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
