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
