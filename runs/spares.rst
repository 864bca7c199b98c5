Spare groups
============

Release 1.4 places spare groups in the base layers of both levels
(*Momentum stage specification*, section Release 1.4). ``flow/spares.tcl``
makes them in the placement stage, after global placement and a first
legalization, and the detailed placement of the same stage legalizes them
with the rest.

Group plan
----------

Every group holds the same 20 counted cells (16 spare cells and 4 tie cells)
and 2 antenna diodes, 22 cells in three rows of about 34 um around its grid
point. The flow places groups so that every logic cell lies within 140 um of a
group's middle, 10 um inside the 150 um of the specification, and within
120 um outside the grid's regions.

=====  ==========================================  ======  ==============
Level  Grid                                        Groups  Spare flops
=====  ==========================================  ======  ==============
tile   4 columns by 7 rows over the core,          28      56 ``clk_core``
       125.76 x 132.30 um apart
top    lower band: one row of 25 at its middle,    55      106 ``clk_core``,
       92.15 um apart; feeder band: one row of             4 ``clk_reg``
       16, 142.27 um apart; trunk gap: 3 at the
       edge of each band; the other two gaps of
       the table row: 2 and 1; the north pin
       gaps: 1 each; 3 beyond the grid
=====  ==========================================  ======  ==============

The top's band rows are derived from the macro rows in ``flow/spares.tcl``:
a band's height takes reach from each column, so the lower band, 185.22 um
between the tiles and the table row, needs a group every 94.8 um at most
and the feeder band, 130.70 um high, one every 149.3 um at most, over the
extent of each band's logic. Groups beside the trunk gap
stand at the band edges so that the gap keeps its room for the clock trunk.
The three groups beyond the grid stand in the strip 20 um wide west of the
inner alignment buffer, where the segment port registers sit, east of the
outer alignment buffer, and east of the last tile at the foot of the lower
band.

First placed runs
-----------------

The tile's placement stage printed (run on commit 0b13946 with the supply fix
of 97ddf96)::

   spare groups: 28 (0 beyond the grid), 616 cells
   spare flops on clk_core: 56
   spare groups placed: 28, 616 cells; farthest logic cell 130.9 um from a
     group's middle (g_lane\[1\].u_lane.select_outer_index\[1\]$_DFF_P_)
     over 15130 cells

and the top's::

   spare groups: 55 (3 beyond the grid), 1210 cells
   spare flops on clk_core: 106
   spare flops on clk_reg: 4
   spare groups placed: 55, 1210 cells; farthest logic cell 139.3 um from a
     group's middle (_18537_) over 19480 cells

What failed
-----------

The first trial of the top's grid, on release 1.3's tile views, took the
band heights between the macro halos and placed its extra groups from the
positions of global placement. It gave 58 groups, 15 of them extra, most on
cells that global placement had left on halos. Measured from the macro edges
and with the extra groups placed on legalized positions, it gave 53 groups,
but the farthest cell came out at 158.1 um: a segment port register
(``gen_feeder\[2\].u_feeder.in_valid$_DFF_PN0_``) stood 131 um from a group
when the groups were placed and was moved 28 um by the repair and
legalization that follow. Logic outside the grid's regions is now held to
120 um, which added three groups.

The tile's first sign-off run failed the ``grid`` check with 1,120 supply
pins on no net (``spare_g0_2_tielo0/VDD`` first) and the ``ir`` check on the
same cells: ``global_connect`` passes over ``dont_touch`` instances, so the
gates, ties and diodes made ``dont_touch`` at creation never reached ``VDD``
and ``VSS``. The supply pins are now tied before the cells are made
``dont_touch``.

The top's ECO stage stopped with ``[ERROR ODB-0362] Attempt to destroy
dont_touch instance spare_g0_5_buf0``: the stage removes buffers that drive
nothing, and a spare buffer has no load. It now leaves ``dont_touch``
buffers in place.

``scripts/fanout.tcl`` printed ``[WARNING STA-0101] object 'NULL' not
found`` 392 times on the tile, once for each spare gate, whose output has no
net. It now counts such an output as a net with no load.

The release run of c98abb7 stopped at the top's route stage::

   [INFO ANT-0002] Found 1 net violations.
   Error: route_pt_top.tcl, 172 0 routing violations and 1 antenna nets remain

Its three rounds of antenna repair after detailed routing had taken the
antenna nets from 33 to 5, 2 and 1. The stage now runs up to five rounds and
leaves a net that is still left to the ECO stage, whose antenna repair covers
the whole top and which stops on any net it leaves (34e87aa).

Cost in timing, clock and power
-------------------------------

The first build with spares (commits 0b13946 to 97ddf96, a development
build) gave the top, on ``signoff --only
corners,parasitics,slack,clocks,electrical,power,goals``::

   FAIL  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
       gen_feeder[0].u_feeder.offset_entry[11]$_DFF_P_/Q 304.1 fF (at most 300)
   FAIL  clocks       14 of 16 items passed
     fail slew/func/typ_1p20V_25C: 176.59 ps (at most 150),
       gen_holding[2].u_holding.burst_pick[3]$_DFF_PN0_/CLK; 19 of 3841 pins over
     fail setup_slack_ns: 0.17361 (at least 0.2)

The ECO stage's incremental route had taken one net of the output stage
round a detour: ``_14657_/Y`` (a ``sg13g2_nand4_1``) went from 0.060 pF and
0.621 ns of setup on the routed top to 0.110 pF and 0.003 ns after the ECO,
with the same two pins. The clock leaf ``clknet_leaf_171_clk_core_regs``, a
``sg13g2_buf_2``, drove two registers of a holding bank and the flops of
three spare groups over 215 um. A second ECO round on the first one's
extracted routes (``9_eco2``) changed 96 cells and routed 183 nets again,
and the same checks then passed: setup 0.341 ns and hold 0.070 ns at the top,
clock slews and capacitances within their limits.

The project's own steps on that build, with the tile of the same run:

================================  ==========  ==========  =========
Figure                            Target      1.3         1.4 build
================================  ==========  ==========  =========
block power on the workload       100 mW      96.64 mW    101.15 mW
tile power                        --          11.35 mW    12.14 mW
top's own power                   --          51.24 mW    52.58 mW
``clk_core`` flat skew, slow      0.35 ns     0.344 ns    0.398 ns
flat setup, slow                  0.20 ns     0.319 ns    0.176 ns
flat hold, fast                   0.05 ns     0.075 ns    0.046 ns
================================  ==========  ==========  =========

In a tile the 56 spare flops take 0.33 mW and the tree grew by 0.50 mW
(700 to 730 clock cells, 13 more ``sg13g2_buf_8`` trunk stages and 13 more
``sg13g2_buf_8`` leaves, which balancing gave the spare leaves at the edge of
the core). At the top the 110 spare flops take 0.63 mW and the tree 0.50 mW
more. Four reductions were tried on the clock trees, where the spares' cost
lies:

- Chain stages (a clock buffer driving one other within 150 um) at
  ``sg13g2_buf_4``: the top's mean insertion at the tree rose from 3.56 to
  4.09 ns, beyond what the trim ahead of the trunk can take back.
- Every chain of clock buffers thinned, stages taken out while the chain was
  slower than before: the top's branch means came out 1.2 ns apart and
  balancing left a spread of 0.94 ns.
- The tree builder's delay chains alone thinned (``thin_delay_chains``):
  16 of 74 stages out at the top in a trial, about 0.8 mW, but in the release
  run of f40191d the top's spread on the global routes rose to 0.497 ns and
  its mean insertion to 4.152 ns (0.349 and 3.791 ns in the first build,
  without the thinning), and that run was stopped. The tile keeps the thinning, which
  takes one stage out of its one chain.
- Power recovery in the tile's repair (``repair_timing -recover_power``):
  77 cells resized, area -0.1%, and the tile's setup at the tree fell from
  0.634 to 0.406 ns, so it was not kept.

The release run of 34e87aa, with the same tile and without the top's
thinning, gave a block power of 100.74 mW (4 x 12.13 + 52.23 mW), a flat
skew of 0.351 ns, and flat setup and hold of +0.366 and +0.060 ns, so only
the power and the skew stay in ``signoff/pending``. The skew runs from the
two flops of spare group g0_18 (3.486 ns) to a holding register (3.837 ns);
the next earliest sink is at 3.547 ns. The flat skew is set by the top's earliest sinks (the
reset tree at 3.510 ns and holding registers at 3.518 ns, against 3.597 ns in
release 1.3) and the latest tile (u_tile2 at 3.907 ns). Trimming the
earliest top leaves on the extracted routes was not tried.

Fill and density
----------------

Both levels now carry the kit's fill in their GDS (``flow/fill.sh``, the
kit's ``filler.py`` on run-time views of its macros), and the ``drc`` check
of ``signoff`` runs the kit's density rules on the filled GDS (``density =
true`` under ``[decks]``). The unfilled figures are those of release 1.3's
own density runs (``runs/density.rst``); the filled tile is that of the
release run of f40191d.

==========  ===========  ==============  ==============
Layer       Limits (%)   Tile unfilled   Tile filled
==========  ===========  ==============  ==============
Activ       35 to 55     34.71           35.56
GatPoly     15 or more   21.20           21.17
Metal1      35 to 60     28.28           35.71
Metal2      35 to 60     9.82            33.58
Metal3      35 to 60     8.60            41.11
Metal4      35 to 60     8.60            37.97
Metal5      35 to 60     46.75           46.75
TopMetal1   25 to 70     0               30.33
TopMetal2   25 to 70     0               31.90
==========  ===========  ==============  ==============

The kit's Metal fill as shipped, at its stock spacing on one grid, gave the
routed tile 14.6% Metal2. At the rules' 0.42 um on several grid origins it
gave 27.86%. Each of the kit's squares reaches the full spacing past its
right and top edges, so a square needed 0.84 um of clearance from the wires
there: Metal2 and Metal3 fill now takes a margin of 0.21 um all round, and
places 4.58 um squares and 1 x 4.58 um strips along the routing direction
ahead of the kit's squares, which gave 35.48%. The same on Metal5 gave
70.9%, over its 60% maximum, so Metal1, Metal4 and Metal5 keep the kit's
squares. The top then routed Metal3 in the 4.4 um margin that the tile's
LEF leaves open, beside tile fill (M3Fil.c), so the tile's fill keeps out of
that margin, and Metal2 fell to 34.06% (33.58% on the release run's tile).
That item stands in ``signoff/pending``.

The tile's TopMetal fill keeps 3 um off the top's straps and vias, taken
from the top's grid stage for all four instances. TopMetal2 runs east to
west and crosses every tile at the same height, so its keep-out covers
21.8% of the tile. TopMetal1 ran every 75.60 um, and the tile pitch of
552 um is no multiple of its half pitch, so the four instances' straps fell
at four places in the tile and their keep-outs covered 81.7% of it; no fill
could reach 25%. The top's TopMetal1 now runs every 73.60 um, half of which
divides 552 um, and the tile's TopMetal1 fill reaches 30.33%. The top's
supply pins are its TopMetal2 straps, which keep their pitch.

The top stays under the Activ minimum (AFil.g), which also stands in
``signoff/pending``. Activ fill may go only where there is no cell and no
macro: the die's edge outside the core, the halos of the tiles and SRAMs,
and gaps between rows, 192,700 um2 in all. The kit's footprint of
5 x 3.4 um places 53,000 um2 of Activ there, and 35% needs about 74,000 um2.
Trials of the kit's macro on release 1.3's top gave:

==========================================================  ==========
Activ and GatPoly fill                                      Top Activ
==========================================================  ==========
the kit's grid (in the flow)                                34.44%
several origins                                             35.14%
several origins, footprint widened by 0.4 um and 0.21 um    34.58%
the kit's grid, then further passes clear of placed fill    34.76%
==========================================================  ==========

On several origins the GatPoly fill of neighbouring footprints comes within
0.8 um of each other in 840 places (GFil.c), because the kit's GatPoly fill
spans the whole footprint. The other trials are clean but stay under 35%.
The halos beside the tiles leave strips about 3.5 um wide, in which the
5 um footprint does not fit.

``filler.py`` took 2 min 12 s and 1.8 GB on the tile in the release run.
While the top fills a tile or an SRAM only on layers that the block neither
draws nor fills, its own drc treats the tile as a checked block only when the
tile's drc passes. With the tile's Metal2 open, the top's drc reads the
tile's contents too.

Pictures
--------

``runs/pt_top_release_1_4.png`` and ``runs/pt_tile_release_1_4.png`` show the
final placement of the release run of 34e87aa with the spare groups
highlighted, drawn by the final stage (``6_final_spares.png``).
