Top clock tree: balancing gated branches and tiles
==================================================

The top's ``clk_core`` tree spread its registers from 2.57 to 3.11 ns at the
slow corner in the run of commit 649f33b (0.54 ns, 7% of the period), and
flat timing missed hold by 13 ps at the fast corner on a path from
``scan_in[8]``. ``scripts/clock_tree.tcl`` was written to report every clock
sink flat across the hierarchy (the top netlist with the four tiles' netlists
and each level's sign-off parasitics, one ``sta`` session per corner and
mode), and was run on that run's final databases.

==========  ======  =====  =====  =====  =====  =====
Clock       Corner  Sinks  Min    Mean   Max    Skew
==========  ======  =====  =====  =====  =====  =====
clk_core    slow    13878  2.539  2.837  3.238  0.699
clk_reg     slow    91     0.900  0.954  1.029  0.128
clk_core    fast    13878  1.042  1.165  1.356  0.313
clk_reg     fast    91     0.357  0.381  0.407  0.050
==========  ======  =====  =====  =====  =====  =====

The script was seen to fail on a missing parasitics folder and on a netlist
copy with ``clk_reg`` cut from its root buffer.

Cause
-----

The tree builder puts the 59 clock gates on the macro tree with the four
tiles ("Clock net clk_core for macros has 63 sinks"). It clustered gates up
to 1,955 um apart under one leaf and then balanced the branches against the
register tree in whole delay buffers (95 in all). The per-gate means of the
registers behind each gate ranged from 2.74 to 3.16 ns. The first tree
buffer of output capture gates 0 and 2 was placed 170 um from its gate, and
their 408 registers were clocked 0.29 ns after those of gates 1 and 3.

The tiles were balanced by the latest register that the tile's Liberty view
gives (``max_clock_tree_path``, 0.625 ns at fast), so the mean of the tile
registers sat 0.05 to 0.09 ns ahead of the top's. That is the disagreement
between the top's own analysis and the flat one. With the views, the hold
path from ``scan_in[8]`` had +0.038 ns; flat, the reference register's clock
was 0.05 ns earlier and the path missed by 0.013 ns. The fast view itself
holds the fast clock-to-output and insertion delay (written one corner per
session), so it is not the cause.

The SRAM clock buffers hung after a leaf buffer and clocked the SRAMs 0.15
to 0.17 ns after their neighbours.

Fix
---

``flow/cts_pt_top.tcl`` now:

- keeps macro-tree clusters to 4 sinks within 100 um;
- feeds each SRAM's clock buffer from the leaf buffer's input, level with
  the leaf buffers;
- delays each gated branch, each tile and the register tree in buffer steps
  (one ``sg13g2_buf_4``, about 0.12 to 0.17 ns at slow) until no branch's
  register mean is more than a step ahead of the latest branch. A tile
  counts as its pin arrival plus the mean insertion delay of its registers,
  which the tile's view session writes beside each Liberty view
  (``pt_tile_<corner>.insertion``).

Trial runs on the placed top of that commit (``build/trial2``), clock tree
stage, top registers only, slow corner, placement estimates:

========================================  ===========  ============  ==============
Tree                                      Spread (ns)  Trim buffers  Note
========================================  ===========  ============  ==============
as built before                           0.536        0
trimmed to the register mean              0.488        11            late slots stay
trimmed to the latest branch              0.354        45            stock estimates
trimmed to the latest branch              0.422        86            fitted estimates
========================================  ===========  ============  ==============

Trimmed to the mean, the holding blocks' slot gates stayed 0.2 ns late. A
first version that trimmed to the latest branch with a fixed threshold of
0.06 ns overshot by a step each round, moved the latest branch itself and
ran away by 0.4 ns in eight rounds; the threshold is now the step measured
in the round before. The remaining spread is inside the branches: the
register tree's subtrees differ by up to 0.17 ns, and each capture gate's
204 registers spread over 0.2 ns.

The release run's flat figures are in the README and in
``runs/release.rst``.
