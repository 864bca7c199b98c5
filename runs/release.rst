Release run
===========

``make signoff`` ran with ``THREADS=8`` in a fresh checkout of commit
a7c420f with an empty ``build/``, from 08:14 to 09:25 on the 15-core
machine. While it ran, the checkout was moved to 10f2b2b and then 7eacd81,
which change only ``signoff/pending`` and files under ``runs/``; neither is
an input of any build stage, and the top's sign-off read the pending list
of 7eacd81, which is empty. Every stage of both levels, its scripts and its
constraints are those of a7c420f.

.. image:: pt_top_route.png
   :width: 600

Every step of the target passed:

::

   SIGNOFF PASS pt_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS pt_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   tile_lanes: PASS
   four_state netlist: PASS
   scan_shift pt_tile: PASS
   scan_shift pt_top: PASS
   PASS every item                                   (check_floorplan, both levels)
   PASS every register output drives at most 24 loads (reg_fanout, both levels)
   flat_timing slow: PASS, setup 0.264 ns, hold 0.193 ns
   flat_timing fast: PASS, setup 1.702 ns, hold 0.037 ns
   clock_tree: PASS
   output_rank: PASS
   antenna_strict pt_tile: 0 violations in 31 rules checked, 156 s
   antenna_strict pt_top: 0 violations in 31 rules checked, 582 s
   signoff steps: 0 failed

The lane stage slack tables of the run are in ``lane_slack.rst``. Its flat
clock table is quoted in the README and in ``doc/integration.rst``.

Release bars
------------

After the run, each level was run again through ``signoff`` with
``--release``, each into its own ``--out`` folder, on the same build and the
recorded figures:

::

   SIGNOFF PASS pt_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS pt_top: 31 passed; not applicable: frozen, rebuilt, faults

Stages of the top
-----------------

==========================  ====================================================
Stage                       Result
==========================  ====================================================
placement                   23,167 cells, WNS +0.716 ns
clock tree                  58 trim buffers; after repair WNS +0.485 ns, hold
                            +0.047 ns (slow) and +0.040 ns (fast)
global route                overflow 0; -0.109 ns before repair, +0.026 ns
                            after; 7 pins over a limit before repair, 0 after
detailed route              0 violations, 8 antenna nets repaired
extracted, max and min RC   setup -0.400 ns, hold -0.058 ns
ECO                         344 cells changed, 688 nets rerouted, 0 violations;
                            setup +0.264 ns, hold +0.082 ns (fast)
sign-off                    setup +0.345 ns, hold +0.091 ns, port skew 0.139 ns,
                            clock slew 113 ps at typical, IR drop 0.172%,
                            power 110.1 mW on the workload
==========================  ====================================================

The first clean run (``top_closure.rst``), resumed after the ECO fix,
produced the same figures at every stage, which shows that the flow repeats
exactly at a fixed thread count.

What the run leaves open
------------------------

- The final report of the top lists ``wire9766/X`` with 12 loads against
  OpenROAD's fanout limit of 8. Sign-off's ``electrical`` check counts 6,
  because antenna diodes count as capacitance and not as fanout, and passes.
  ``repair_design`` does not apply the Liberty's ``default_max_fanout`` of 8;
  a ``set_max_fanout 8`` in the ECO session was not tried on a full run.
- The same report lists ``wire9763/X`` with 11 loads, 8 of them antenna
  diodes, which sign-off passes for the same reason.
- The hand-off views and the cloned-register figures were made on this
  build afterwards (``doc/integration.rst``, ``cloned_registers.rst``).

After the release
-----------------

Commit 4de7e16 adds a case to the top bench's ``reset`` run and states the
exact edge that it checks in *Interface*. On the release build,
``signoff run signoff/pt_top.toml --only lock,design,bench,coverage,mutants,gatesim``
at that commit passed all six groups; the request synchronizer mutant
(100) is caught by ``test=reset``, and the two survivors (25 and 93) are the
ones that ``make prove-mutants`` proves equal at the ports.
