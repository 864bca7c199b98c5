Release 1.0
===========

Release 1.0 of the momentum stage is the design as built from commit
a7c420f. Both levels are signed off: one ``make signoff`` from a fresh
checkout with an empty ``build/`` rebuilt the tile and the top to GDS, ran
``signoff`` on each and every one of the project's own checks, and each
passed. ``runs/release.rst`` records the run with the tools' own lines.

Verdicts
--------

==========  ===========================================  ===========================================
Level       ``make signoff``                             ``signoff run ... --release``
==========  ===========================================  ===========================================
pt_tile     SIGNOFF PASS pt_tile: 28 passed              SIGNOFF PASS pt_tile: 29 passed
pt_top      SIGNOFF PASS pt_top: 30 passed               SIGNOFF PASS pt_top: 31 passed
==========  ===========================================  ===========================================

The release runs checked the same build against the figures that the sign-off
runs recorded in ``runs/signoff.csv``. During the ``make signoff`` run the
checkout moved to commits 10f2b2b and 7eacd81, which clear
``signoff/pending`` and add run records. No build stage reads either, so every
database, netlist and GDS of the release is that of a7c420f. The later
commits on the branch add documents and records only.

Main figures
------------

==============================  ==========================  ==========================
Figure                          pt_tile                     pt_top
==============================  ==========================  ==========================
setup slack, slow / fast        +1.466 / +2.952 ns          +0.345 / +1.728 ns
hold slack, slow / fast         +0.222 / +0.046 ns          +0.290 / +0.091 ns
flat timing, slow / fast        --                          setup +0.264 / +1.702 ns,
                                                            hold +0.193 / +0.037 ns
static IR drop                  0.068%                      0.172%
die                             536.64 x 967.68 um          2,529.12 x 1,546.02 um
placed standard cells           17,237                      23,167
power on the workload           12.5 mW                     110.1 mW, tiles included
==============================  ==========================  ==========================

The README gives the full table of targets against these figures.

Views
-----

``make handoff`` built the hand-off views of both levels from the release
databases and read each one back (``doc/integration.rst``, section Hand-off
views): GDS, LEF abstract, Liberty at the slow, typical and fast corners,
the synthesized and final netlists with and without supply pins, SPEF at
the three RC corners of sign-off, and the SDC of the ``func`` and ``scan``
modes. Every Liberty view agrees with the final netlist and its SPEF within
0.001 ns on setup and hold at every port, and within 0.003 ns on late clock
to output. The views hold no early clock to output; the earliest change at
an output of the top comes up to 0.047 ns (fast) before the late figure.
No view is committed; ``make handoff`` builds them again from the same
commit.

The two deliverables on the released databases are ``runs/lane_slack.rst``
(lane stage slack of the routed tile at both corners) and
``runs/cloned_registers.rst`` (every cloned register's fanout and slack
before and after cloning).

Open items
----------

None is a sign-off item, and ``signoff/pending`` is empty.

- In the release's own mutant run, the request synchronizer mutant
  (``rtl/sync_2ff.sv``, the first stage never reset) survived. A later
  commit states in *Interface*, section Resets, the exact edge at which an
  access that is pending over a core reset executes, and adds a case to the
  ``reset`` run that checks it; that run catches the mutant. The RTL and the
  build are unchanged by it.
- The proof that the calibration read-enable mutant is unobservable assumes
  the BUSY rule of the interface. The ``stop`` run tests that rule; no proof
  covers it.
- The final report of the top lists one ECO buffer with 12 loads, 6 of them
  antenna diodes, against OpenROAD's fanout limit of 8. Sign-off's
  ``electrical`` check counts diodes as capacitance and passes.
- The kit's density rules are not run, because they judge a whole chip's
  fill; chip integration runs them on the merged layout.
- The input ports' antenna diodes sit in the rows of the pinned port
  registers. In one trial they crowded those rows and a port net detoured by
  2 mm (``runs/top_closure.rst``); the release does not show it.
- The placed total of 92,115 standard cells is 14% over the
  specification's estimate of about 81,000 (README).

Release 1.1
===========

Release 1.1 adds the segment quality cut (*Interface*, section Quality cut)
to release 1.0 as a functional ECO on the routed top. Release 1.0's RTL,
benches, constraints and scripts are unchanged, so ``make`` still rebuilds
its databases, and the ECO starts from them. The change to the RTL, the
model and the top bench is ``eco/quality_cut.patch``; the ECO is
``flow/eco_quality_cut.py``, ``flow/eco_quality_cut.tcl`` and
``flow/eco_quality_cut_repair.tcl``; its sign-off configuration is
``signoff/pt_top_quality_cut.toml``. The tile is release 1.0's.
``runs/quality_cut.rst`` records the runs.

Verdicts
--------

One ``make signoff`` ran from a fresh checkout of e476786 with an empty
``build/``; before its ECO steps began, the checkout moved to 27b47a3, whose
commits change only the ECO scripts. It rebuilt release 1.0 from the inputs
of a7c420f with the figures of its record (``runs/signoff.csv`` unchanged)
and ``SIGNOFF PASS`` at ``pt_tile`` (28) and ``pt_top`` (30), with every own
step passing, and signed off the ECO top (``SIGNOFF PASS pt_top_quality_cut:
31 passed``). The nine own steps on the ECO top failed at once in that run,
because the Makefile expanded the step list before the ECO's folder was
named. Run again after that fix, all passed except the register fanout check:
the patch had put the 12 ``QUAL_MIN`` flops on one reset leaf, which then
drove 28 registers against the specification's 24.

The patch now puts each field of ``QUAL_MIN`` on its own reset leaf (leaves
3, 4 and 5, 23 registers at most). Its ECO ran again with ``make
final-quality-cut`` on the same release 1.0 build, in the same checkout at
ba22ef4 with the new patch and ``[frozen]`` list, and then:

===========================================  ===========================================
Run                                          Result
===========================================  ===========================================
``signoff run ... --record``                 SIGNOFF PASS pt_top_quality_cut: 31 passed
``signoff run ... --release``                SIGNOFF PASS pt_top_quality_cut: 32 passed
the nine own steps on the ECO top            all pass
CI part (lock, design, bench, coverage,      pass
mutants) on the patched copy
===========================================  ===========================================

The release run of release 1.1 then repeated it all in one clean run.
``make signoff`` with ``THREADS=8`` ran from a fresh checkout of a6c6bb7
with an empty ``build/`` and took 142 minutes:

===========================================  ===========================================
Run                                          Result
===========================================  ===========================================
``signoff run signoff/pt_tile.toml``         SIGNOFF PASS pt_tile: 28 passed
``signoff run signoff/pt_top.toml``          SIGNOFF PASS pt_top: 30 passed
``signoff run ... pt_top_quality_cut.toml``  SIGNOFF PASS pt_top_quality_cut: 31 passed
the project's steps on both tops             0 failed
``signoff run ... --release``, own folder    SIGNOFF PASS pt_top_quality_cut: 32 passed
``make handoff``                             every view built and read back
===========================================  ===========================================

Each figure that the three runs wrote to ``runs/signoff.csv`` equals the one
committed before the run. Release 1.1 is the build inputs of a6c6bb7.

Main figures
------------

==============================  ==========================  ==========================
Figure                          release 1.0 top             release 1.1 top
==============================  ==========================  ==========================
setup slack, slow / fast        +0.345 / +1.728 ns          +0.158 / +1.625 ns
hold slack, slow / fast         +0.290 / +0.091 ns          +0.282 / +0.089 ns
flat timing, slow / fast        setup +0.264 / +1.702 ns,   setup +0.076 / +1.601 ns,
                                hold +0.193 / +0.037 ns     hold +0.193 / +0.037 ns
register fanout                 22                          23
static IR drop                  0.172%                      0.173%
routed standard cells           25,505                      25,690
power on the workload           110.1 mW                    110.6 mW
==============================  ==========================  ==========================

The ECO added 245 cells, removed 60, moved none and rerouted 1,050 nets,
within the goals of its configuration (300, 215, 0 and 1,800). The stricter
antenna deck found no violation on its GDS.

Open items
----------

- The patch was checked by its own proof, by ``signoff`` and by the bench
  in gate simulation; it was not reviewed by hand gate by gate.
- The items of release 1.0 above still stand, with the changes below.
- The BUSY rule that the calibration mutant's proof assumes is now proved on
  the top by ``busy_rule`` (*Specification*, section on mutants). The two
  proofs are joined by argument, not as one proof.
- ``make density`` runs the kit's density rules on the three GDS. Both
  levels miss minimum densities only, which the chip's fill must raise
  (``runs/density.rst``).
- The top's final report lists a second ECO buffer over the fanout limit,
  ``wire9763`` with 11 loads, 8 of them antenna diodes, in both tops.

Release 1.2
===========

Release 1.2 has the function of release 1.1, with the quality cut in the RTL,
and recovers power, cells and clock spread (*Specification*, section
Release 1.2). Both levels are signed off; three of the project's own targets
are missed, each in ``signoff/pending``. ``runs/recovery.rst`` records the
runs.

Verdicts
--------

The release run is ``make signoff`` with ``THREADS=8`` from a fresh checkout
of 9cadeef with an empty ``build/`` (78 minutes). The build inputs are those
of 9cadeef; later commits change the register fanout script and records only.

===========================================  ===========================================
Run                                          Result
===========================================  ===========================================
``signoff run signoff/pt_tile.toml``         SIGNOFF PASS pt_tile: 28 passed
``signoff run ... --release``, own folder    SIGNOFF PASS pt_tile: 29 passed
``signoff run signoff/pt_top.toml``          SIGNOFF PASS pt_top: 30 passed
``signoff run ... --release``, own folder    SIGNOFF PASS pt_top: 31 passed
tile bench at every ``LANES``, four-state    pass
and scan shift simulations, tile floorplan,
cell counts, fanout of both levels, output
rank, strict antenna deck on both GDS
top floorplan check                          fail, aspect 1.707 against 1.60 within 5%
``scripts/reg_fanout.tcl`` on the top        fail, 35 loads counting 20 antenna diodes;
                                             pass with diodes left out (828d94a)
``scripts/flat_timing.tcl``                  fail at slow, setup +0.185 ns against
                                             +0.20 ns; fast passes
``scripts/clock_tree.tcl``                   fail at slow, skew 0.381 ns against
                                             0.35 ns; fast 0.263 ns
===========================================  ===========================================

``make handoff`` then built and read back the views of both levels on that
build.

An earlier release run, of fe326b6, signed off the same tile and failed the
top on one clock stage over the fanout of 8 and on its setup goal
(+0.041 ns); its skew was 1.163 ns. The top was closed on that run's
placement (``runs/recovery.rst``, section Top closure): clock nets split at
the fanout limit, the tree balanced again on the global routes, setup
repaired to 0.3 ns at global route and in the ECO, global-route adjustments
of 0.32 on Metal2 and 0.22 on Metal3, three rounds of antenna repair after
detailed routing, and nets that diodes take over 8 loads repaired in the ECO.

Main figures
------------

==============================  ==========================  ==========================
Figure                          release 1.1                 release 1.2
==============================  ==========================  ==========================
block power on the workload     110.60 mW                   96.12 mW
placed cells, 4 tiles and top   92,115                      79,989
tie cells, final databases      14,405                      2,078
tile clock tree power           3.89 mW, 899 cells          2.71 mW, 700 cells
offset tables                   10.44 mW                    0.64 mW
tile clock spread, slow         0.240 ns                    0.202 ns
flat ``clk_core`` skew, slow    0.472 ns                    0.381 ns
tile setup / hold               +1.466 / +0.046 ns          +1.259 / +0.084 ns
top setup / hold                +0.158 / +0.089 ns          +0.304 / +0.111 ns
flat setup / hold               +0.076 / +0.037 ns          +0.185 / +0.075 ns
nets over a fanout of 8         2                           0
register fanout, tile / top     21 / 23                     21 / 21
die, tile                       536.64 x 967.68 um          522.24 x 941.22 um
die, top                        2,529.12 x 1,546.02 um      2,529.12 x 1,481.76 um
==============================  ==========================  ==========================

Open items
----------

- The rows of ``signoff/pending``: the top's flat clock skew (0.381 ns), flat
  setup at slow (+0.185 ns), floorplan aspect (1.707) and pin order.
- The tree builder's delay chains at the top (110 ``sg13g2_buf_8``) remain;
  the balance steps work around them.
- The offset-table proof covers one feeder, in functional mode, at the
  feeder and register-block interface (*Specification*, section on mutants).

Release 1.3
===========

Release 1.3 is release 1.2 with the top in an outline at the specification's
aspect ratio (*Specification*, section Release 1.3). The RTL, constraints,
benches and tile are those of release 1.2, and the tile rebuilt to its
figures. Both levels are signed off, every one of the project's own steps
passes, and every target of the release plan is met. ``runs/aspect.rst``
records the runs.

Verdicts
--------

The release run is ``make signoff`` with ``THREADS=8`` from a fresh checkout
of 319002d with an empty ``build/`` (74 minutes, with the proofs and a CI run
beside it). Later commits change records and documents only.

===========================================  ===========================================
Run                                          Result
===========================================  ===========================================
``signoff run signoff/pt_tile.toml``         SIGNOFF PASS pt_tile: 28 passed
``signoff run ... --release``, own folder    SIGNOFF PASS pt_tile: 29 passed
``signoff run signoff/pt_top.toml``          SIGNOFF PASS pt_top: 30 passed
``signoff run ... --record``, own folder     SIGNOFF PASS pt_top: 30 passed
``signoff run ... --release``, own folder    SIGNOFF PASS pt_top: 31 passed
tile bench at every ``LANES``, four-state    pass (``signoff steps: 0 failed``)
and scan shift simulations, both
floorplans, pin order, register fanout,
cell counts, fanout of both levels, flat
timing, clock tree, output rank, power by
kind, scan script check, strict antenna
deck on both levels
``make handoff``                             both levels built and read back
``make check-handoff``                       all five bad cases caught
``make density``                             0 of 2 layouts failed, nothing that
                                             fill cannot repair
``make prove-mutants``                       6 proofs passed, each within its limit
``make test``, fresh clone, empty ``HOME``   "ci: 6 passed, 0 failed", 221 s
===========================================  ===========================================

The ``--record`` run wrote the top's figures to ``runs/signoff.csv``, which
the ``--release`` run compares; the tile's figures were unchanged. The proofs
ran on the release commit beside the release run, which slowed them against
the first release run: ``tile_outer_match`` 404 s (limit 900 s),
``output_rank_order`` 38 s (600 s), ``output_index_mask`` 11 s (300 s),
``cal_read_enable`` 19 s (600 s), ``busy_rule`` 819 s (2,400 s) and
``feeder_read_enable`` 3 s (600 s).

The first release run, of e522e2e (65 minutes), signed off both levels with
the same figures but two items open. The strict antenna deck found two gates
of the top at a cumulative ratio of 200.4 against 200, which the flow's
``check_antennas`` put at 197.95 and therefore did not repair; the ECO stage
now puts a diode beside every gate within 10% of such a limit (14 on the
top). The top's Liberty views gave ``clk_core`` a largest rise latency of
2.228 ns at slow against 3.853 ns in the netlist, because
``write_timing_model`` writes the delay up to a tile's clock pin without the
tile's own tree; ``flow/views.tcl`` now sets the clock tree paths from
``report_clock_latency`` (``runs/aspect.rst``, section After the release
run). Diodes and views aside, the second run gave the first one's figures
within 0.002 ns.

Main figures
------------

===================================  ==========================  ==========================
Figure                               release 1.2                 release 1.3
===================================  ==========================  ==========================
top die                              2,529.12 x 1,481.76 um,     2,445.60 x 1,530.90 um,
                                     aspect 1.707                aspect 1.597
top die area                         3,747,549 um2               3,743,969 um2
mean ``clk_core`` insertion at the   3.699 / 1.525 ns            3.748 / 1.530 ns
top's registers, slow / fast
flat ``clk_core`` skew, slow         0.381 ns                    0.344 ns
setup at slow, tile / top / flat     +1.259 / +0.304 / +0.185    +1.259 / +0.492 / +0.319
                                     ns                          ns
hold at fast, tile / top / flat      +0.084 / +0.111 / +0.075    +0.084 / +0.130 / +0.075
                                     ns                          ns
block power on the workload          96.12 mW                    96.64 mW
placed cells, 4 tiles and the top    79,989                      79,986
nets over a fanout of 8              0                           0
register fanout, tile / top          21 / 21                     21 / 21
pin order                            changed from release 1.1    release 1.2's on every edge
===================================  ==========================  ==========================

Open items
----------

- The tree builder's delay chains at the top remain, now copied into both
  bands where their loads lie on both sides of the table row; the trim ahead
  of the trunk works around them.
- The offset-table proof covers one feeder, in functional mode.


Release 1.4
===========

Release 1.4 is release 1.3 with spare groups in the base layers of both
levels, the kit's fill in both GDS, and sign-off by ``signoff`` with the
project's own steps only for what it does not measure (*Specification*,
section Release 1.4). The RTL, constraints, benches, outlines and pins are
those of release 1.3. Release 1.4 is not signed off: five items stand in
``signoff/pending``, and its release run is that of 34e87aa. ``runs/spares.rst`` records the runs.

Runs
----

========================  ==========  =======================================================
Run                       Commit      Result
========================  ==========  =======================================================
first build with          0b13946 to  tile and top built with spares; on the top the first
spares (development)      ee37b8e     ECO round left setup at 0.174 ns, a clock leaf at
                                      177 ps and one pin at 304 fF, which a second ECO
                                      round cleared (setup 0.341 ns, hold 0.070 ns);
                                      block power 101.15 mW, flat skew 0.398 ns, flat
                                      setup 0.176 ns and hold 0.046 ns
release run               f40191d     stopped in the top's ECO stage: thinning the
                                      top's delay chains gave a spread of 0.497 ns and a
                                      mean insertion of 4.152 ns on the global routes;
                                      the tile ended ``SIGNOFF OPEN pt_tile: 27 passed;
                                      open: drc`` (Metal2 density 33.58%)
release run               c98abb7     the tile as before; the top's route stage stopped
                                      with 1 antenna net of 33 left after three repair
                                      rounds, so 14 of the steps after it failed for
                                      want of the top
release run               34e87aa     ``THREADS=10``, 105 minutes: ``SIGNOFF OPEN
                                      pt_tile: 27 passed; open: drc``, ``SIGNOFF FAIL
                                      pt_top: 26 passed; failed: lvs; open: drc, levels,
                                      goals``, ``signoff steps: 2 failed`` (the top's
                                      sign-off and the flat clock report)
``--release``, tile       34e87aa     ``SIGNOFF FAIL pt_tile: 28 passed; failed: drc``,
                                      since a release run takes no pending item
``make handoff``,         34e87aa     both levels built and read back with the filled
``make check-handoff``                GDS; every bad case caught
``make prove-mutants``    c98abb7     6 proofs passed, each within its limit
``make test``, fresh      c98abb7     "ci: 6 passed, 0 failed", 295 s
clone, empty ``HOME``
========================  ==========  =======================================================

The proofs took ``tile_outer_match`` 450 s (limit 900 s), ``output_rank_order``
42 s (600 s), ``output_index_mask`` 11 s (300 s), ``cal_read_enable`` 21 s
(600 s), ``busy_rule`` 643 s (2,400 s) and ``feeder_read_enable`` 4 s (600 s),
beside a release run. The proofs and the test read only the RTL, the benches
and the proof files, which 34e87aa leaves as they are in c98abb7.

In the release run of 34e87aa the top's route stage took its antenna nets from
33 to none within its five rounds, and its second ECO round changed 77
cells and routed 155 nets again. The top met its own setup (+0.441 ns) and
hold (+0.154 ns) and, flat across the hierarchy, setup (+0.366 ns) and hold
(+0.060 ns); the first build had missed the flat figures (0.176 and
0.046 ns). The mean ``clk_core`` insertion at the top's registers came to
3.701 ns at slow and 1.518 ns at fast. The block holds 83,370 placed cells,
and every spare check passed (farthest logic cell 131.6 um in the tile and
146.4 um at the top). The scan shift simulation passed through all 14,317
flops of the final netlists.

Open items
----------

- ``pt_tile:drc:rule/M2.j``: Metal2 global density 33.58% on the filled tile.
- ``pt_top:drc:rule/AFil.g``: Activ global density 34.67% on the filled top.
- ``pt_top:lvs:inside/pt_tile``: the top's lvs takes the tile as clean only
  once the tile's own run passes, which waits on its Metal2 density.
- ``pt_top:goals:power_mw``: 100.74 mW against 100 mW, of which the spare
  flops and their ungated clock branches take about 4.5 mW.
- ``pt_top.clock_tree``: flat skew 0.351 ns against 0.35 ns, from the two
  flops of spare group g0_18 at 3.486 ns; the next sink is at 3.547 ns.
- The tree builder's delay chains at the top remain; thinning them there
  upset the top's balance.

Sign-off after release 1.4
--------------------------

Sign-off now times the change of ``scan_en`` between shift and capture in a
third timing mode, ``scan_enable``, at both levels and flat across the
hierarchy, and the level views carry the setup and hold of ``scan_en``
(*Specification*, section Clocks, resets and modes). The mode found nothing
to repair, so the layout is unchanged. The size check takes the planned
cells, 14,300 for the tile and 16,600 for the top.

========================  ==========  =======================================================
Run                       Commit      Result
========================  ==========  =======================================================
``make signoff``, fresh   9eee5ce     SIGNOFF OPEN at both levels, tile 27 passed and open
checkout, empty                       drc, top 26 passed and open drc, lvs, levels and goals;
``build/``, 128 min                   ``signoff steps: 1 failed`` (the flat clock report)
``make handoff``,         0560083     both levels built and read back on the build of
``make check-handoff``                9eee5ce; every bad case caught
``make test``, fresh      9eee5ce     "ci: 6 passed, 0 failed", 311 s
clone, empty ``HOME``
========================  ==========  =======================================================

The databases of this run equal those of a build of fb39c71, whose flow is
release 1.4's, and its open items are those listed above. ``runs/scan_enable.rst`` gives the figures of the
new mode.
