Release 1.1: the quality cut as an ECO
======================================

Release 1.1 adds the segment quality cut to the routed top of release 1.0
(*Specification*, section Release 1.1). This record covers the ECO runs that
decided the flow: ten trials on a copy of the release build, two sign-off
runs on them, and two release runs. Unless a row says otherwise, the ECO ran
with 8 threads on the databases of release 1.0 rebuilt from a7c420f.

The patch
---------

``flow/eco_quality_cut.py`` compares the synthesized netlist of the patched
RTL (16,739 cells against 16,597) with the routed netlist of release 1.0. It
pairs registers and macros by name, proves each of their inputs equal or not
by SAT, and prints::

   changed end points: 18
   new registers: 24
   equivalence proofs: 1899
   cells copied: 178
   new registers as sg13g2_sdfrbpq_1: 24
   released cells removed: 56
   newly read input ports: 12
   patch proved: every register and macro input of the patched netlist equals the patched synthesis

The 18 end points are ``u_regs.state[2]``, ``acknowledge``, ``flag[4]``
(``STATUS.CONFIG``), the 12 bits of ``acknowledge_data`` that carry the
three fields, and write data bit 31 of the three alignment buffers. Each bit
31 moves back through the buffers that drive that pin alone, so its new gate
sits ahead of the pin buffer and the hold buffers in front of it
(``hold9396``, ``place8149`` and ``place8071``).

The first patch reused released nets by value alone. It removed 170 gates,
and the first sign-off run of its result failed ``structure``, ``equiv``,
``rtl`` and ``gatesim``::

   fail loop: 3 combinational loops not listed under [[allow]] what = "loop": (hold9396, qc_111_inv_1, qc_97_a21oi_1), ...
   fail undriven: 23 undriven nets and pins not listed under [[allow]] what = "undriven": qc_20_nand4_1.B, ...
   fail macros: 3 of 1880 macro inputs differ from the synthesised netlist: gen_feeder[2].u_feeder.u_buffer.u_macro/A_DIN[31], ...

The new AND for bit 31 had taken ``in_valid`` from a net behind its own pin
buffer, which carried the same value, and 23 new pins had been put on nets
whose drivers the dead-gate sweep then removed. The generator now leaves out
every net that an end point reaches through gates, counts every reused net as
a load, and applies the patch to a copy of the released netlist, where it
proves every register and macro input against the patched synthesis before
any database is touched. Run on copies of the script with either fix taken
out, the proof fails::

   eco_quality_cut: FAIL, qc_22_o21ai_1/B1 is on _12112_, which nothing drives in the patched netlist
   eco_quality_cut: FAIL, result: combinational loop near qc_111_inv_1

ECO trials
----------

=====  ==========================================  =========  ========  =========================================
Run    Change                                      Setup      Hold      Result
=====  ==========================================  =========  ========  =========================================
T1     first ECO, patch of 170 removed gates       -0.152     +0.011    slew up to 1.32 ns on six SRAM data
                                                                        pins, two released cells moved
T2     repair after the edit without SPEF          --         --        stopped, EST-0104
T3-T4  repair with every released cell held        --         --        stopped, RSZ-3006 (buffer before a
                                                                        held load), twice
T5     held nets as well                           --         --        stopped, ODB-0372 (pin swap on a held
                                                                        net)
T6     no pin swaps, no buffer removal             +0.089     +0.067    0 released cells moved
M1     make run, first sign-off                    -0.565     +0.064    sign-off FAIL, see below
T7     patch of 56 removed gates, register-tree    -0.766     +0.059    QUAL_MIN write path at unit sizes
       leaves only (6 threads)
R1     repair on the extracted routes (6 threads)  -0.225     +0.059    released decode gate resized, then
                                                                        given its master back
R2     repair with released cells held             +0.115     +0.059    sign-off: electrical and clocks fail
T8     flops among their leaf's sinks, repair of   +0.058     +0.056    sign-off: 27 checks pass
       slew and capacitance (6 threads)
=====  ==========================================  =========  ========  =========================================

Setup is at the slow corner and hold at the fast corner, in ns, as the ECO's
own extraction reads them at the end of the stage.

T1 put new loads on nets behind the SRAMs' pin buffers, which carried the
same values as the nets ahead of them. The patch now leaves out every net
that drives a macro pin. The repair after the edit then had to be limited to
the new cells and the nets they touch (T2 to T6): OpenROAD's repair stops on a
buffer before a held load (RSZ-3006) and on a pin swap at a held net
(ODB-0372), so the stage holds released cells only where no changed net
reaches them, skips pin swaps and buffer removal, and gives every resized
released cell its master back.

M1, the first ``make final-quality-cut``, put the ``QUAL_MIN`` flops on
``clk_core`` leaves of the SRAM tree, which arrive 1.4 ns before the register
tree, and its sign-off run failed on that and on the patch faults above::

   fail setup/func/slow_1p08V_125C: -0.43927 ns (at least 0), gen_feeder[0].u_feeder.table_address[4]$_DFFE_PP_/Q to gen_feeder[1].u_feeder.quality_min[1]$_DFFE_PN0P_/D
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.66899 ns (at most 0.5), gen_feeder[2].u_feeder.in_quality[0]$_DFF_P_/CLK at 2.223, mean 2.892
   fail placement: 170 changes: _17539_ (removed), ...
   fail clock_tree: 24 changes: gen_feeder[0].u_feeder.in_quality[0]$_DFF_P_ (added), ...

DRC, LVS, antenna, electrical and the goals passed in it (254 cells added,
170 removed, none moved, 1,251 nets rerouted). New flops now take leaves of
the register tree only, and the ``[frozen]`` exceptions name the 24 new flops
and the 56 gates that the final patch removes.

T7 met timing on placement estimates and missed it by 0.766 ns once routed:
the ``QUAL_MIN`` write enable runs from the command address decode through
unit-size copied gates across the top. ``flow/eco_quality_cut_repair.tcl``
therefore times the routed ECO on its own extraction and repairs it once
more. Letting it resize the released decode gate (R1) gained most, but the
larger cell fitted nowhere in its place, so the gate got its master back and
the path missed by 0.225 ns. Holding every released cell (R2) made the repair
size up the copied gates instead.

The sign-off run of R2 passed every check but two. A capture flop at the west
pins drove 315 fF into its feeder's comparators, and seven new flops took
their clock from leaves several hundred um away::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst gen_feeder[1].u_feeder.in_quality[0]$_DFF_P_/Q 314.9 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 273.31 ps (at most 150), gen_feeder[2].u_feeder.in_quality[3]$_DFF_P_/CLK; 7 of 3731 pins over

Each new flop now moves among its leaf's other sinks when it lies more than
100 um from them, and the repair stage also repairs slew and capacitance on
the extracted wires. In T8, every check that was run passed (``drc``,
``lvs``, ``levels`` and ``mutants`` were left out)::

   SIGNOFF PARTIAL pt_top_quality_cut (not signed off): 27 passed; not run: mutants, drc, lvs, rebuilt, levels, faults, record

with 246 cells added, 56 removed, none resized or moved, and 1,054 nets
rerouted.

First release run
-----------------

``make signoff`` with ``THREADS=8`` ran from a fresh checkout of e476786 and
an empty ``build/``; the checkout moved to 27b47a3 before the ECO steps. It
rebuilt release 1.0 with the figures of its record (``SIGNOFF PASS pt_tile:
28 passed``, ``SIGNOFF PASS pt_top: 30 passed``, every own step passing), and
the ECO gave the same figures as T8, which had run with 6 threads::

   patch proved: every register and macro input of the patched netlist equals the patched synthesis
   patched and routed, extracted
   slow  setup wns  -0.508 ns  tns   -1.973 ns
   fast  hold  wns   0.057 ns  tns    0.000 ns
   extracted after repair
   slow  setup wns   0.058 ns  tns    0.000 ns
   fast  hold  wns   0.056 ns  tns    0.000 ns
   SIGNOFF PASS pt_top_quality_cut: 31 passed; not applicable: rebuilt, faults, record

``signoff run signoff/pt_top_quality_cut.toml --release`` in its own folder
then ended ``SIGNOFF PASS pt_top_quality_cut: 32 passed``.

===================  =========  ==================
Goal                 Bound      Release run
===================  =========  ==================
``cells_added``      300        246
``cells_removed``    215        56
``cells_moved``      0          0
``nets_rerouted``    1,800      1,054
===================  =========  ==================

The nine project steps on the ECO top failed at once in that run: the
Makefile expanded its step list before ``flow/quality_cut.mk`` named the
ECO's folder, so each step read ``/6_final.v``. After the fix (8116b49) the
nine steps ran again on the same build::

   four_state netlist: PASS
   scan_shift pt_top: PASS             (13,983 flops, all on the 17 chains; chains 1, 4, 6, 9, 10 and 11 longer by 24 in all)
   scan_shift.sh caught acknowledge$_DFFE_PN0P_ on no chain
   PASS every item                     (scripts/check_floorplan.tcl)
   OVER   28  u_regs.u_reset_leaf.g_copy\[4\].copy_q$_DFF_P_ through _24230_
   flat_timing slow: PASS, setup 0.058 ns, hold 0.193 ns
   flat_timing fast: PASS, setup 1.609 ns, hold 0.035 ns
   clock_tree: PASS                    (clk_core skew 0.466 ns slow, 0.188 ns fast)
   output_rank: PASS
   antenna_strict pt_top: 0 violations in 31 rules checked, 689 s

Of the nine steps only the register fanout check fails: the patch puts all 12 ``QUAL_MIN`` flops on
the register block's reset leaf 4, which drove 16 registers and now drives 28
against the specification's 24. The item stands in ``signoff/pending``. The
fix is a patch that spreads the flops over leaves 3, 4 and 5 (23 at most),
followed by another ECO run, which did not fit in this session.

Reset leaves
------------

The patch now puts each field of ``QUAL_MIN`` on its own reset leaf of the
register block (leaves 3, 4 and 5). Synthesis gives 16,687 cells, and the
generator copies 179 gates and removes 60 released ones, so the ``[frozen]``
exceptions were given the new list; the goals stayed as they were set. The
ECO ran again with ``make final-quality-cut`` on the same release 1.0 build
(8 threads, checkout at ba22ef4 with the new patch)::

   patched and routed, extracted
   slow  setup wns  -0.326 ns  tns   -1.773 ns
   extracted after repair
   slow  setup wns   0.076 ns  tns    0.000 ns
   fast  hold  wns   0.073 ns  tns    0.000 ns
   SIGNOFF PASS pt_top_quality_cut: 32 passed; not applicable: rebuilt, faults

The last line is the ``--release`` run. The nine own steps passed, among them::

   23  u_regs.u_reset_leaf.g_copy\[3\].copy_q$_DFF_P_ through _24299_
   PASS every register output drives at most 24 loads
   antenna_strict pt_top: 0 violations in 31 rules checked, 841 s
   flat_timing slow: PASS, setup 0.076 ns, hold 0.193 ns
   flat_timing fast: PASS, setup 1.601 ns, hold 0.037 ns

===================  =========  ==================
Goal                 Bound      Reset leaves run
===================  =========  ==================
``cells_added``      300        245
``cells_removed``    215        60
``cells_moved``      0          0
``nets_rerouted``    1,800      1,050
===================  =========  ==================

That run was made on the build of the first release run, not in a clean
one. The next section repeats it in one.

Release run of release 1.1
--------------------------

``make signoff`` with ``THREADS=8`` ran from a fresh checkout of a6c6bb7
with an empty ``build/`` and took 142 minutes. It rebuilt release 1.0, ran
the ECO with the reset-leaf patch, signed off all three configurations and
ran every project step on both tops::

   SIGNOFF PASS pt_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS pt_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   patch proved: every register and macro input of the patched netlist equals the patched synthesis
   179 gates, 24 flops, 12 ties and 12 port buffers added, 60 cells removed, 18 end points moved,
     252 instances new or changed, 0 released instances moved, 446 nets routed again
   patched and routed, extracted
   slow  setup wns  -0.326 ns  tns   -1.773 ns
   extracted after repair
   slow  setup wns   0.076 ns  tns    0.000 ns
   fast  hold  wns   0.073 ns  tns    0.000 ns
   SIGNOFF PASS pt_top_quality_cut: 31 passed; not applicable: rebuilt, faults, record
   signoff steps: 0 failed

Every figure that the three sign-off runs wrote to ``runs/signoff.csv``
equals the one committed before the run, so release 1.0 is within its
record and the ECO top gives the figures of the reset-leaves run. Among the
project steps on the ECO top::

   scan_shift pt_top: PASS             (13,983 flops, all on the 17 chains)
   scan_shift.sh caught acknowledge$_DFFE_PN0P_ on no chain
   PASS every register output drives at most 24 loads   (23 at most, reset leaf 3)
   flat_timing slow: PASS, setup 0.076 ns, hold 0.193 ns
   flat_timing fast: PASS, setup 1.601 ns, hold 0.037 ns
   clock_tree: PASS                    (clk_core skew 0.472 ns slow, 0.198 ns fast)
   antenna_strict pt_top: 0 violations in 31 rules checked, 566 s

``signoff run signoff/pt_top_quality_cut.toml --release`` then ran in its
own folder and ended ``SIGNOFF PASS pt_top_quality_cut: 32 passed; not
applicable: rebuilt, faults``. ``make handoff`` built the views of both
levels and of the ECO top on this build and read each one back; every check
passed (``doc/integration.rst``, section Hand-off views).

===================  =========  ==================
Goal                 Bound      Release run
===================  =========  ==================
``cells_added``      300        245
``cells_removed``    215        60
``cells_moved``      0          0
``nets_rerouted``    1,800      1,050
===================  =========  ==================
