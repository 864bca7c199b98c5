Density rules on the block layouts
==================================

Neither level carries metal fill: the chip's fill is inserted on the merged
layout, which the kit's density rules judge. ``make density`` runs the kit's
density deck with KLayout on the final GDS of the tile, the top of release
1.0 and the top of release 1.1, and prints the deck's density table and the
rules with items (``scripts/density.sh``). Items of a minimum-density rule,
global or per 800 x 800 um window, are listed for the chip's fill. An item
of any other rule fails the check, because fill only adds shapes and cannot
repair a maximum density or a missing slit.

The figures come from ``make density`` at ce3e6dc, with 4 threads, on the
build of the release run of release 1.1 (``runs/quality_cut.rst``).

==========  ============  =======  ===========  ===========
Layer       Limits (%)    pt_tile  pt_top 1.0   pt_top 1.1
==========  ============  =======  ===========  ===========
Activ       35 to 55      35.27    33.08        33.09
GatPoly     15 or more    20.97    20.97        20.95
Metal1      35 to 60      28.47    26.47        26.49
Metal2      35 to 60      9.70     12.27        12.29
Metal3      35 to 60      8.38     13.50        13.68
Metal4      35 to 60      8.74     11.22        11.29
Metal5      35 to 60      46.78    30.29        30.45
TopMetal1   25 to 70      0.00     5.77         5.77
TopMetal2   25 to 70      0.00     5.79         5.79
==========  ============  =======  ===========  ===========

::

   density pt_tile: 6 items of 37 rules run, 0 that fill cannot repair, 58 s
   density pt_top: 69 items of 37 rules run, 0 that fill cannot repair, 400 s
   density pt_top: 69 items of 37 rules run, 0 that fill cannot repair, 385 s
   density: 0 of 3 layouts failed

The second ``pt_top`` line is release 1.1's top, which gives the same items.
Its ECO routes add up to 0.18 points on Metal3 to Metal5.

The tile misses the global minimum on Metal1 to Metal4 and both top metals
(rules ``M1.j`` to ``M4.j``, ``TM1.c``, ``TM2.c``). The top misses the
global minimum on Activ and on Metal1 to Metal5, and gives 61 items of the
window minimums ``M1Fil.h`` to ``M5Fil.h``. No layer is over its maximum,
and the deck reports no plate short of slits. The chip's fill has to add
about 25 points of density on Metal2 to Metal4 and about 9 on Metal1.

``make check-density-script`` writes a 200 x 200 um layout with a solid
Metal2 plate (``tests/cases/density_bad.py``).

   density density_bad: Metal2     100.00%  [Min = 35.00%,  Max = 60.00%]
   density density_bad: M2.k: 1 (FAIL, fill cannot repair it)
   density density_bad: 9 items of 37 rules run, 1 that fill cannot repair, 3 s

The same plate gives no item of the slit rule ``Slt.i_M2``: the deck
measures the slits that a plate has, and a plate with none is not reported.
A wide plate without slits in either level would therefore pass this check.
Neither level was searched for such plates by other means.

Release 1.2
-----------

``make density`` with 4 threads on the build of release 1.2's release run
(9cadeef) ended ``density: 0 of 2 layouts failed``::

   density pt_tile: 7 items of 37 rules run, 0 that fill cannot repair, 49 s
   density pt_top: 67 items of 37 rules run, 0 that fill cannot repair, 359 s

==========  ============  =======  =======
Layer       Limits (%)    pt_tile  pt_top
==========  ============  =======  =======
Activ       35 to 55      34.71    32.68
GatPoly     15 or more    21.20    21.08
Metal1      35 to 60      28.28    26.41
Metal2      35 to 60      9.82     12.68
Metal3      35 to 60      8.60     15.00
Metal4      35 to 60      8.60     11.50
Metal5      35 to 60      46.75    30.85
TopMetal1   25 to 70      0.00     5.75
TopMetal2   25 to 70      0.00     5.75
==========  ============  =======  =======

Every item is a minimum for the chip's fill; no layer is over its maximum.
