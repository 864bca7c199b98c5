# Clock tree

source flow/backend.tcl
load_corners $out/$::env(INPUT).odb
estimate_parasitics -placement

# Build the tree. Liberty allows a fanout of 8 on every pin, clock pins included, so no
# leaf buffer drives more than 8 sinks. Keep a buffer every 100 um on the trunks: at
# 200 um the tree builder left out the middle levels of two gated trees, and their
# root buffers drove 16 branches. The builder's dummy loads are left out, because the
# leaves are sized afterwards and a dummy load would only slow the leaf it hangs on.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets \
  -dont_use_dummy_load

# Reread the constraints on the built tree, so that the port budgets count from the
# registers' mean clock arrival at each corner
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
set tree_built [clock_arrivals clk_core]

# Size the tree by level: trunks stay strong, each leaf takes the size that brings its
# registers to its branch's median, and the gated branches are brought to one mean
source flow/clock_sizing.tcl
set sizing [list [split_mixed_stages sg13g2_buf_2] [size_clock_levels sg13g2_buf_8 sg13g2_buf_2]]
lappend sizing [thin_delay_chains sg13g2_buf_2 0.03]
lappend sizing {*}[balance_leaves 0.015 6]
lappend sizing [balance_leaf_ends 0.015]
lappend sizing {*}[balance_leaves 0.015 3]
lappend sizing {*}[repair_clock_slews 0.20 4]
set regs_net [[ord::get_db_block] findNet clk_core_regs]
if {$regs_net eq "NULL"} {
  error "the tree builder left no net clk_core_regs at the root of the register tree"
}
set root_pins [lmap iterm [$regs_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
lappend sizing {*}[balance_branches 0.03 8 {} $root_pins]
puts [join $sizing \n]
detailed_placement
estimate_parasitics -placement
set before [corner_slacks]
puts [join $before \n]

# Repair setup, then hold at both corners. A margin of 0.05 ns left 0.046 ns of hold at
# the fast corner once routed and extracted, under the 0.05 ns target.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.08
detailed_placement
optimize_mirroring
run_clean check_placement {check_placement -verbose}
estimate_parasitics -placement
check_constraints

# Save
report_stage 8_cts
add_to_report 8_cts [concat {{} {tree as built}} $tree_built {{} {tree sizing}} $sizing {{} {before repair}} \
  $before {{} {after repair}} [corner_slacks] {{}} [clock_arrivals clk_core] {{} {clock cells}} [clock_cell_counts] \
  {{} {branches at slow}} [branch_table]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 -scenes slow > $out/8_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 -scenes fast >> $out/8_cts_paths.rpt
puts [exec cat $out/8_cts.rpt]
write_db $out/8_cts.odb
