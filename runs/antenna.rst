Antenna check with the stricter deck
====================================

``signoff`` does not see the antenna diodes that the flow puts at the tiles'
edges, and the kit's ``antenna.drc`` counts a gate as protected by any diode
on its net, even one that only a higher metal joins.
``scripts/antenna_strict.sh`` writes a copy of the kit's deck at run time in
which a diode protects a gate only on the layers that already join it, runs
it with KLayout on a level's GDS and counts the violations by rule. Nothing
of the kit is kept in the project. ``make signoff`` runs it on both levels.

On the GDS of commit 649f33b the script failed on the top, which shows that
it catches a violation:

::

   antenna_strict pt_top: Ant.b_Metal4: 2
   antenna_strict pt_top: Ant.b_Metal5: 2
   antenna_strict pt_top: Ant.b_TopMetal1: 2
   antenna_strict pt_top: Ant.b_TopMetal2: 2
   antenna_strict pt_top: 8 violations in 39 rules checked, 651 s

All eight are one net, two gate polygons at x 2293 um, y 1192 to 1195 um,
inside the calibration SRAM: an ``A_DIN`` pin on a write-data net that also
fed an offset table 575 um away, with a cumulative ratio of 204 against the
limit of 200. The tile's GDS of that
commit passed (0 violations, 151 s).

Since commit 961b1de every driven SRAM input has a buffer of its own at the
pin, so the wire that charges the SRAM's gate is a few um long. On the
release run both levels pass:

::

   antenna_strict pt_tile: 0 violations in 31 rules checked, 148 s
   antenna_strict pt_top: 0 violations in 31 rules checked, 564 s

Release 1.3's first release run (e522e2e) failed the script on the top: two
gate polygons of one scan data input in the feeder band, fed over a long
Metal3 run, at a cumulative ratio of 200.4 against 200 on Metal4 and every
layer above::

   antenna_strict pt_top: Ant.b_Metal4: 2, worst cumulative ratio 200.4 at (1063.945,1267.02)
   antenna_strict pt_top: 8 violations in 39 rules checked, 484 s

The flow's ``check_antennas`` counts that gate at 197.95, just inside the
limit. Since 319002d the top's ECO stage puts a diode beside every gate that
``check_antennas`` finds within 10% of a cumulative limit that no driver's
diffusion raises (``runs/aspect.rst``, section After the release run). On the
release run of 319002d::

   antenna_strict pt_top: 0 violations in 31 rules checked, 441 s

The density rules of the kit's deck are run by ``make density``, outside
``make signoff`` (``runs/density.rst``).
