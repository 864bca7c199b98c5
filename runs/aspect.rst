Release 1.3: the top at the specification's aspect
==================================================

Release 1.3 builds the top in an outline at the specification's aspect ratio
and uses the band height that this gives back against the two timing misses of
release 1.2 (*Specification*, section Release 1.3). The tile's build inputs
are unchanged, so it rebuilds to release 1.2's figures. This record covers
the development runs of the top, each on the routed tile of release 1.2's
release build, with the top's stages run one by one at 6 or 7 threads, and
the release run.

Outline
-------

The floorplan now takes the core area from the cells and SRAMs at 52% plus the
tile row, and the width from the die's aspect of 1.6, with the height from the
area. Each north pin gap is sized from its own pins at two Metal4 tracks a pin
and 6 um at each end, and the pins are placed in release 1.2's order from
``flow/pt_top_pins.txt``. The floorplan stage printed::

   Cells 350722 um2 and SRAMs 486754 um2 outside a tile row of 2178 x 941 um, core area 3671711 um2
   Core 2426.40 x 1515.78 um, die 2445.60 x 1530.90 um

``scripts/check_floorplan.tcl`` then read the placed top as::

   PASS aspect             1.597 (die 2445.6 x 1530.9 um), target 1.60 within 5%
   PASS pin sides          254 pins, 0 misplaced

The west group's gap is 78.24 um and the east group's 62.88 um, against
100.32 um each before. The inner and middle offset tables stay under their
buffers, which leaves a gap of 364.80 um between them under the west pin
group. The clock trunk drops through that gap.

Global-route trials
-------------------

Each trial routed the placed top globally with the route stage's adjustments
(Metal2 0.32, Metal3 0.22, Metal4 0.10, Metal5 0.05), on the stitched
database unless noted. The congestion report of each was summed by region.

=====  ==========================================  ==============  ==========  ==========
Trial  Floorplan and output stage                  Overflow        Extra       Wire
                                                                   iterations  length (m)
=====  ==========================================  ==============  ==========  ==========
1.2    release 1.2's placement                     0               10          2.39
1      feeder band 143.64 um, outer offset table   1,883 after 3   stopped     3.50 [#]_
       closed up to the calibration table, output  (Metal4 1,395)
       stage spread evenly by rank in the lower
       band east of the middle table
2      feeder band 128.52 um, 120 um between the   578 after 3,    17          2.92
       outer offset table and the calibration      0 after 17
       table, output stage as in 1
4      as 2, output stage's first placement        --              over 22,    --
       scaled into the same box                                    stopped
5      as 2, output stage's first placement        0               6           2.28
       scaled in height into the whole lower band
=====  ==========================================  ==============  ==========  ==========

.. [#] On the clock tree database of that placement.

In trial 1, 1,717 of the 1,883 overflows were vertical, at x = 1,600 to
2,436 um and y = 1,100 to 1,225 um, over the outer offset table and the
calibration table. Closed up to each other, those two tables left the nets
between the bands of the east tiles no way through east of the middle table
(the holding registers' ``burst_next``, ``table_read_data`` and the gated
clocks of ``gen_holding[3]`` had most of them). The feeder band itself
showed little congestion (15 horizontal overflows above the table row), so
its four extra rows went back to the lower band, and the outer offset table
now stands 120 um west of the calibration table.

In trial 2 the overflow left was horizontal, on Metal3 along the SRAMs' pin
edges (y = 1,225 to 1,250 um and 1,375 to 1,400 um), and global routing
removed it in 17 extra iterations. The wire length, though, was 22% over
release 1.2's, and the route stage's global route of the clock tree database
needed 29 extra iterations and then failed in its repair::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Spreading the output stage's registers evenly by rank had taken their
grouping apart. Scaling the first placement into the same box (trial 4) did
not converge either. The output stage now keeps the x positions of its first
placement and has only its heights scaled into the lower band (trial 5):
249 of its 1,094 cells had stood above the band. The wire length is then
5% under release 1.2's.

The output stage therefore has the lower band as its region, at its own x
positions, rather than a box beside the east pins. The calibration table's
pins and the track pins face it as planned.

Clock tree
----------

The top's tree builder works as in release 1.2. The development runs then
tried three ways of keeping its nets to one band (``clock_bands`` in
``flow/settings_pt_top.tcl``):

- ``none``: the tree as built, split only where a net has more than 8 loads.
- ``leaves``: only nets that drive registers alone are split by band.
- ``all``: every net below the port is split by band, from the leaves up,
  and the port feeds a trunk buffer in each band.

On trial 2's placement, ``leaves`` copied 8 buffers and left 31 nets across
the table row, against 39 with ``none``; its figures at clock tree repair were
those of ``none``. ``all`` left 3 to 11 nets across, most of them cells that
legalizing had moved across a gap of the row, until the copies for the upper
band were placed above the row rather than in its gaps.

The first ``all`` run delayed only the lower half of the ungated registers.
The balance step delays the register tree at the input pins of its root, and
the copies of the root's driver were not found among them once their own
input nets had been copied too; the lower registers came 0.8 ns late and the
clock spread was 0.745 ns. The copies' nets now take their original's name
with ``_upper`` or ``_lower``, and the balance step finds them by name.

On trial 5's placement both ``none`` and ``all`` spread by 0.95 ns at clock
tree repair. The tree builder had placed the branch buffers of the lower
band's east end at the foot of the trunk gap::

   clknet_5_23_0_clk_core_regs              sg13g2_buf_16    at   667  1120 loads  5 farthest  1914 um

and their leaves, under the calibration table, came 1.2 ns late. Each buffer
with two or more loads is now moved to the middle of its loads, from the
leaves up, and chains of single-load buffers are spread between their ends.
That moved 406 buffers, by up to 1,847 um, and no clock net was left over
500 um long but the trunk's.

=====================================  =========  =========  =========  ==========
Run (trial 5's placement)              Spread at  Mean at    Nets       Mean at
                                       repair     repair     across     global
                                       (ns)       (ns)       the row    route (ns)
=====================================  =========  =========  =========  ==========
``none``                               0.967      3.878      75         4.249
``all``                                0.954      3.545      30         3.716
``all``, buffers moved to their loads  0.412      3.518      7          3.683
=====================================  =========  =========  =========  ==========

Spread and mean are those of the top's registers at slow on placement
estimates, after the repair at the clock tree stage; the last column is after
the balance on the global routes.

Routed development runs
-----------------------

Each run below went from the clock tree to the final database on trial 5's
placement, and was judged by the sign-off checks of timing (``signoff run
... --only corners,parasitics,slack,clocks,electrical``),
``scripts/flat_timing.tcl`` and ``scripts/clock_tree.tcl``.

=====  ==============================================  =======  =======  ==========  =========  ==============
Run    Change                                          Setup    Hold     Flat setup  Flat skew  Mean insertion
                                                       (top)    (top,    / hold      (ns)       slow / fast
                                                                fast)                           (ns)
=====  ==============================================  =======  =======  ==========  =========  ==============
E      ``all``, buffers as the builder placed them     +0.382   +0.015   +0.379 /    0.523      3.638 / 1.500
                                                                         +0.056
G      ``all``, buffers moved to their loads           +0.488   +0.017   +0.404 /    0.463      3.582 / 1.468
                                                                         +0.017
H      G, a buffer at each tile's clock pin,           +0.005   +0.106   -0.096 /    0.347      3.747 / 1.529
       insertion trimmed with buffers too, ECO hold                      +0.075
       margin 0.16
I      H, ECO hold repair keeping 0.3 ns of setup      +0.321   +0.107   +0.321 /    0.346      3.747 / 1.529
                                                                         +0.075
=====  ==============================================  =======  =======  ==========  =========  ==============

Setup and hold of the top are the sign-off figures at slow and fast. In E
the latest branch was ``u_tile3`` (3.920 ns) and in G ``u_tile1``
(3.787 ns), each fed by a small balance cell at its clock pin: G's
``u_tile1`` read 3.699 ns on the global routes and 3.787 ns once extracted,
while the top's registers fell from a mean of 3.694 to 3.582 ns. With a
``sg13g2_buf_8`` at each tile's pin, the branch means of H spread by
0.197 ns and the flat skew met the target. G's worst hold was an SRAM
address port (``gen_feeder[2].u_feeder.u_buffer.u_macro/B_ADDR[7]``,
0.021 ns at fast), which the ECO had repaired to its margin of 0.10 ns
before routing. At a margin of 0.16 ns the ECO put two
``sg13g2_dlygate4sd3_1`` on a segment input of H
(``seg_inner_data[1]``), whose setup fell to 0.005 ns, so hold repair now
keeps 0.3 ns of setup on the paths it delays.

The trim at global route found the mean 0.116 ns under its target of
3.799 ns in G and no delay cell small enough; it now also tries buffers,
and in H one ``sg13g2_buf_4`` brought the mean to 3.832 ns, which
extraction gave as 3.747 ns.

The worst flat path of release 1.2, ``u_output.position[2]`` to
``u_output.head[26]``, is not among the worst on the new placement: in run I
the flat setup at slow is +0.321 ns, set by the top's own paths. The
restructured head multiplexer that was prepared as a fallback (a registered
one-hot select decoded one edge early, proved equal to the comparator select
and passing the locked bench, coverage and mutants) was therefore not taken
into the RTL, which stays as released.

Release run
-----------

``make signoff`` with ``THREADS=8`` ran from a fresh checkout of e522e2e
with an empty ``build/`` from 17:10 to 18:15 (65 minutes). The top's stages
gave exactly the figures of run I. It ended::

   SIGNOFF PASS pt_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS pt_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   pin_order: PASS, every edge of build/pt_top/6_final.def in the order of flow/pt_top_pins.txt
   cell_counts: PASS, 79986 cells placed in 4 tiles and the top, within 76950 to 85050
   flat_timing slow: PASS, setup 0.321 ns (at least 0.20), hold 0.267 ns (at least 0.00)
   flat_timing fast: PASS, setup 1.601 ns (at least 0.00), hold 0.075 ns (at least 0.05)
   clock_tree func slow: PASS, clk_core skew 0.346 ns over 13902 sinks
   antenna_strict pt_top: Ant.b_Metal4: 2, worst cumulative ratio 200.4 at (1063.945,1267.02)
   signoff steps: 1 failed

The failed step is the strict copy of the kit's antenna deck on the top's
GDS: two gates in the feeder band at a cumulative ratio of 200.4 against 200,
on Metal4 and every layer above. The flow's ``check_antennas`` found no
violation, so its antenna repair did not run there. The step stands in
``signoff/pending``; a fix needs diodes on the nets that come near the
ratio, and a new release run.

``signoff run signoff/pt_top.toml --record`` on the same build wrote the
top's figures to ``runs/signoff.csv``, and ``--release`` runs of both levels,
each in its own folder, followed. ``make prove-mutants`` passed all six
proofs, each within its limit (``doc/release.rst``).

``make handoff`` built the views of both levels. The tile's read back in
full. The top's Liberty views give ``clk_core`` a ``max_clock_tree_path``
rise of 2.228 ns at slow, under their own minimum of 3.478 ns, where the
final netlist gives 3.853 ns::

   FAIL latency_max    2 figures, largest difference -1.626 ns at clk_core (clk_core), 1 over 0.010 ns

Every setup, hold and clock-to-output figure agreed within 0.001 ns. Release
1.2's views, written by the same script, gave 3.710 ns. The cause inside the
model writer was not found in this release; the row stands in
``signoff/pending``. ``make check-handoff`` caught every bad case.

After the release run
---------------------

Two items of the release run stood open: the strict antenna deck on the top
and the top's hand-off latency. Both were fixed in 319002d and tried on a
copy of the release run's build, so that every stage before the ECO kept its
content stamp (run J).

Antenna. ``check_antennas -verbose`` on the release run's ECO database put
13 gate pins within 10% of a cumulative ratio limit of 200, on layers where
no driver's diffusion is joined yet and the limit is not raised. The worst
is the gate that the strict deck flagged, the scan data input of
``gen_feeder[1].u_feeder.offset_entry[17]``, fed over a long Metal3 run from
``u_output.chi_copy1[164]``::

   Layer: Metal3   Partial area ratio: 155.55   Cumulative area ratio: 166.21   Required ratio: 200.00
   Layer: Metal4   Partial area ratio:  31.73   Cumulative area ratio: 197.95   Required ratio: 200.00
   Layer: Metal5   Partial area ratio:   1.80   Cumulative area ratio: 199.75   Required ratio: 12648.00

The strict deck reads the same gate at 200.4, about 1% above the flow's
count, so the flow passes it and the deck does not. The ECO stage now reads
that report after its first antenna repair, puts an ``sg13g2_antennanp``
beside each gate within 10% of such a limit, and routes those nets again; a
second round takes the gates that the new routes bring near it. Every line
of the report must be read, or the stage stops: the stage's reading
procedure, run alone on a copy of the report with one ``Layer:`` line
changed, stopped on that line. Run J placed 13 diodes in the first round and 1 in
the second; the new routes broke the rule on 2 nets, which the flow's repair
mended::

   14 diodes beside gates within 10% of the cumulative antenna limit and 0 such gates left, 3 buffers for nets over the fanout of 8, 20.7 minutes
   antenna_strict pt_top: 0 violations in 31 rules checked, 442 s

Timing of run J, by the timing checks of ``signoff`` and the project's
scripts: top setup +0.492 ns (run I +0.494), hold +0.130 ns (+0.130), flat
setup +0.319 ns (+0.321), flat hold +0.075 ns (+0.075), flat ``clk_core``
skew 0.344 ns (0.346), mean insertion 3.747 / 1.529 ns (unchanged).

Hand-off latency. In the public OpenSTA source of ``write_timing_model``,
each clock tree path is written from the clock delay up to the earliest or
latest sink (``makeClkTreePaths`` takes the path's ``delay``), not from its
latency, which adds a hardened block's own clock tree path. The installed
OpenROAD's figures fit that reading: the values that were wrong are those of
a tile's clock pin without the tile's tree (2.228 ns rise, 2.085 ns fall at
slow), while the values set by a register of the top were right. In release
1.2 the latest sink was a register of the top; in release 1.3, with a buffer
at each tile's clock pin, the tiles' registers are the latest. ``flow/views.tcl``
now sets each clock tree path from ``report_clock_latency
-include_internal_latency`` in the same session and keeps a value that lies
within 0.001 ns of it, so the tile's views stay byte for byte as they were
and the top's stages keep their stamps. On the release run's top::

   clk_core fall min clock tree path: written 2.0848 ns, set to 3.5016 ns
   clk_core rise max clock tree path: written 2.2277 ns, set to 3.8535 ns
   PASS latency_max    2 figures, largest difference +0.000 ns at clk_core (clk_core)

``make check-handoff`` has a new case, the tile's slow view with its largest
rise latency set to 0.5 ns, which the read-back fails
(``FAIL latency_max ... -1.126``).

Release run of 319002d
----------------------

``make signoff`` with ``THREADS=8`` ran from a fresh checkout of 319002d
with an empty ``build/`` from 19:20 to 20:34 (74 minutes, with ``make
prove-mutants`` and a CI run beside it). The stages up to the routed top gave
the first release run's databases again (the same routed picture, byte for
byte), and the ECO and final stages those of run J. It ended::

   SIGNOFF PASS pt_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS pt_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   pin_order: PASS, every edge of build/pt_top/6_final.def in the order of flow/pt_top_pins.txt
   cell_counts: PASS, 79986 cells placed in 4 tiles and the top, within 76950 to 85050
   flat_timing slow: PASS, setup 0.319 ns (at least 0.20), hold 0.267 ns (at least 0.00)
   flat_timing fast: PASS, setup 1.601 ns (at least 0.00), hold 0.075 ns (at least 0.05)
   clock_tree func slow: PASS, clk_core skew 0.344 ns over 13902 sinks
   antenna_strict pt_top: 0 violations in 31 rules checked, 441 s
   signoff steps: 0 failed

``signoff run signoff/pt_top.toml --record`` on the same build wrote the
top's figures to ``runs/signoff.csv`` (top setup +0.492 ns, hold +0.130 ns,
power 96.64 mW, cell area 435,754 um2), and the ``--release`` runs, each in
its own folder, ended::

   SIGNOFF PASS pt_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS pt_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` on that build built the views of both levels and read them
back (``handoff: both levels built and read back``); the views' clock tree
paths of the top were set as in run J, the rise minimum at slow too::

   clk_core rise min clock tree path: written 2.0878 ns, set to 3.4786 ns
   clk_core fall min clock tree path: written 2.0846 ns, set to 3.5013 ns
   clk_core rise max clock tree path: written 2.2275 ns, set to 3.8533 ns

``make check-handoff`` caught all five bad cases, ``make density`` ended
``density: 0 of 2 layouts failed`` with nothing that fill cannot repair,
``make prove-mutants`` on the release commit passed all six proofs within
their limits, and ``make test`` passed in a fresh clone with an empty
``HOME`` in 221 s (``ci: 6 passed, 0 failed``).
