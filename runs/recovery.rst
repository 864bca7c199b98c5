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
