Scan enable timing
==================

Until this run, both modes of both levels held ``scan_en`` constant by case
analysis, 0 in ``func`` and 1 in ``scan``. A constant has no transitions, so
no setup or hold check reached the scan enables of the flip-flops, the test
enables of the clock gates, the reset hold-off or the SRAM enable gates, and
the input delays set on ``scan_en`` were idle. The change of ``scan_en``
between shift and capture was never timed.

Mode and views
--------------

The timing mode ``scan_enable`` (``constraints/pt_tile_scan_enable.sdc``,
``constraints/pt_top_scan_enable.sdc``) is the shift mode with ``scan_en``
left free, at the shift mode's port budget: half of the 40 ns period at the
tile, as for every tile port, and 16 ns at the top, against ``clk_core`` and
again against ``clk_reg``, because the enable reaches the 95 flip-flops of the
register port as well. Both sign-off configurations list it as a third mode,
so ``signoff`` times it at slow, typical and fast like the others, and
``scripts/flat_timing.tcl`` times all three modes flat.

The top times a tile by its Liberty view, which was written with ``scan_en``
at 0 and so had no arc on that pin. ``flow/views.tcl`` and
``flow/abstract.tcl`` now free the pin before ``write_timing_model``. The
tile's views gain a setup and a hold arc on ``scan_en`` and are otherwise
within 0.1 ps of the previous ones:

=======  ==================  ==================
Corner   setup (rise, fall)  hold (rise, fall)
=======  ==================  ==================
slow     3.760, 3.186 ns     -0.396, -0.188 ns
fast     1.340, 1.067 ns     -0.029, +0.041 ns
=======  ==================  ==================

The hand-off check of the views (``scripts/handoff_timing.tcl``) then failed
at every corner on ``scan_en``::

   FAIL setup         82 figures, largest difference +0.104 ns at scan_en (clk_core), 1 over 0.010 ns
     setup         scan_en                    clk_core       3.656      3.760     +0.104

``scan_en`` has paths in two groups, setup at the scan enables and recovery
at the reset hold-off, and the check kept the figure of the last path found
(recovery, 3.656 ns) where the view holds the worst (setup, 3.760 ns). The
check now keeps the worst figure of an input over all its path groups. It
also no longer holds ``scan_en`` at 0, so the new arcs are compared.

``make handoff`` on the sign-off build of 9eee5ce then failed the top at every
corner::

   FAIL setup        161 figures, largest difference +1.878 ns at scan_en (clk_reg), 1 over 0.010 ns
     setup         scan_en                    clk_reg        4.101      5.979     +1.878

At the top ``scan_en`` reaches the registers of both clocks. The search takes
one path for each group, and the worst path of the asynchronous group ends at
a ``clk_core`` register, so the recovery at the register port's flops
(5.979 ns, through the hold-off of ``u_regport``) was never found and the
scan enable of a ``clk_reg`` flop (4.101 ns) stood for the clock. The view
was right. The check now searches again for each clock that an input's paths
reach, and reads every search before the next, since a first version that
kept the paths of several searches crashed in OpenSTA. From 0560083 both
levels pass at slow, typical and fast (``setup scan_en clk_reg 5.979
5.979 +0.000`` at slow).

First build
-----------

The first build of fb39c71 (``make signoff THREADS=10``, tile and top as in
release 1.4) was timed in the new mode by ``signoff run ... --only timing``
from 9eee5ce, the top with the new tile views, and by
``scripts/flat_timing.tcl``. Every slack item of the mode passes at both
levels:

=====  ======  ==================================  ================  ========
Level  Corner  Worst setup or recovery             Worst hold or     Port
                                                   removal           skew
=====  ======  ==================================  ================  ========
tile   slow    +14.138 ns, recovery at a lane      +0.285 ns         0.083 ns
               flop's reset
tile   fast    +17.687 ns                          +0.079 ns         0.046 ns
top    slow    +13.176 ns, recovery at the         +0.474 ns         0.214 ns
               register port
top    fast    +20.035 ns                          +0.154 ns         0.063 ns
=====  ======  ==================================  ================  ========

The worst hold items of the mode are shift and functional paths, the same as
in the other two modes. The paths from ``scan_en`` alone, flat across the
hierarchy::

   scan_en reaches 15496 endpoints (16 A, 861 RESET_B, 14544 SCE, 7 A_WEN, 7 A_MEN, 3 B_REN, 3 B_MEN, 4 A_REN, 51 D)
   scan_en delay from the port buffer to SCE pins: least 1.226 ns at spare_g1_15_flop1/SCE, greatest 8.928 ns at u_tile0/g_lane[0].u_lane.u_gate_s7.u_icg/SCE
   scan_en worst setup slack 12.819 ns at u_tile0/u_reset.g_copy[2].copy_q$_DFF_P_/D
   scan_en worst hold slack 1.306 ns at spare_g1_15_flop1/SCE

at slow, and at fast::

   scan_en delay from the port buffer to SCE pins: least 0.467 ns at spare_g1_15_flop1/SCE, greatest 3.205 ns at u_tile0/g_lane[0].u_lane.u_gate_s7.u_icg/SCE
   scan_en worst setup slack 19.951 ns at u_tile0/g_lane[0].u_lane.s2_valid$_DFF_PN0_/RESET_B
   scan_en worst hold slack 0.416 ns at spare_g1_15_flop1/SCE

The 51 ``D`` endpoints are the reset tree leaves, whose hold-off sits at
their data input, the 24 SRAM pins are the memory and write enables behind
the enable gates, and the 16 ``A`` pins are antenna diodes. The enable tree
is long, 8.9 ns at slow from the port to the farthest clock gate of a tile,
of which about 5 ns lie inside the tile, but it leaves 12.8 ns of setup in the
40 ns shift period, and its earliest leaf still holds 0.416 ns at fast. The
check found nothing to repair, so the layout is unchanged.

Not checked: ``scan_en`` is timed at the shift rate only. The requirements
give no at-speed capture, so no mode times the enable against the 7.5 ns
functional clock.

Sign-off run
------------

``make signoff THREADS=10`` from a fresh checkout of 9eee5ce with an empty
``build/`` took 128 minutes, beside the first build's top, a CI run and the
hand-off. Its placed, routed and final databases equal those of the first
build byte for byte, so the new views left the top's flow unchanged. It
ended::

   SIGNOFF OPEN pt_tile (not signed off): 27 passed; open: drc
   SIGNOFF OPEN pt_top (not signed off): 26 passed; open: drc, lvs, levels, goals
   signoff steps: 1 failed

The open items and the failed step (the flat clock report, 0.351 ns) are
those of release 1.4 and stand in ``signoff/pending``. The ``scan_enable``
mode passed at both levels with the figures of the first build, and
``scripts/flat_timing.tcl`` passed in all three modes:

===============  ======  =============  ===========
Mode             Corner  Setup          Hold
===============  ======  =============  ===========
``func``         slow    +0.366 ns      +0.254 ns
``func``         fast    +1.581 ns      +0.060 ns
``scan``         slow    +19.212 ns     +0.254 ns
``scan``         fast    +22.033 ns     +0.060 ns
``scan_enable``  slow    +12.819 ns     +0.254 ns
``scan_enable``  fast    +19.951 ns     +0.060 ns
===============  ======  =============  ===========

The size check read 13,919 cells of the tile against 21,450 (1.5 times the
planned 14,300) and 16,374 of the top against 24,900. ``make handoff`` and ``make check-handoff`` from 0560083 on
this build passed, and ``make test`` passed in a fresh clone of 9eee5ce with
an empty ``HOME`` ("ci: 6 passed, 0 failed", 311 s).

A top netlist with the scan enable's port buffer moved to another input made
the new flat session fail (``flat_timing scan_enable fast: FAIL, no
parasitics on the nets of scan_in[16]``). The check for an enable tree that
reaches no scan enable pin was not driven by a bad input.
