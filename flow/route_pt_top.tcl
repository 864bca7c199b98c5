# Top routing

source flow/backend.tcl
set ::clock_tree_built 1
load_corners $out/$::env(INPUT).odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Put a diode beside the first load of every input port, and beside every gate that a
# tile output drives. The tiles' abstract carries no antenna figures, so the wires that
# cross their edge are checked only in the merged GDS.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net location} {
  set diode [odb::dbInst_create $::block $::diode_master "edge_diode_$::diodes"]
  $diode setLocation {*}$location
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diodes
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    add_diode $net [list $x $y]
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pt_tile"} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && ![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        add_diode $net [list $x $y]
      }
    }
  }
}
global_connect
detailed_placement
run_clean check_placement {check_placement -verbose}
puts "$diodes edge diodes placed"

# Route globally. An overflow stops the flow here, because detailed routing cannot
# repair congestion.
tee -variable global_log [list global_route -congestion_report_file $out/9_route_congestion.rpt -verbose]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $global_log -> overflow]} {
  error "global_route printed no overflow total"
}
if {$overflow > 0} {
  error "global routing left an overflow of $overflow"
}
estimate_parasitics -global_routing
set at_global [corner_slacks]
puts [join $at_global \n]

# Balance the clock trees again on the global routes. Clock nets that detour round the
# macro rows are slower here than their placement estimates, and the branches measured
# 0.3 ns apart at placement spread over 1 ns once routed. Leaves are sized against their
# branch's median again, and the branches are brought to one mean by cells at their
# clock pins, each round routed again incrementally before it is measured.
source flow/clock_sizing.tcl
source flow/clock_bands.tcl
set ::clock_parasitics global_routing
set branches_at_global [branch_table]
global_route -start_incremental
set balance_at_global [list {*}[balance_leaves 0.015 3] [balance_leaf_ends 0.015 clock_route_leaf] \
  {*}[balance_branches 0.03 6 [band_clock_blocks] [band_register_root_pins] clock_balance_route]]

# Hold the mean insertion at release 1.2's figure by delay cells ahead of the trunk
lappend balance_at_global {*}[trim_clock_insertion clk_core \
  [expr {$clock_insertion_target + $clock_insertion_offset}] 0.05]
detailed_placement
global_route -end_incremental

# The cells were added and removed in the database, outside the repair commands, so the
# estimates are made again from placement first. Estimated from the global routes
# alone, the next repair stopped on an inconsistent parasitics state (EST-0104).
estimate_parasitics -placement
estimate_parasitics -global_routing
set ::clock_parasitics placement
puts [join $balance_at_global \n]
set clock_at_global [concat [clock_arrivals clk_core] [macro_arrivals]]
set branches_after_balance [branch_table]
puts [join $clock_at_global \n]

# Count the pins over a slew or load limit
proc limit_violations {} {
  tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all -line {\(VIOLATED\)} $report]
}

# Repair slew and load on the global routes every time, and timing where they show a
# miss. Nets that detour round the SRAM rows are longer here than at placement, and a
# repair that ran only on a timing miss left one gate driving 0.21 pF.
set limits_at_global [limit_violations]
global_route -start_incremental
repair_design
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.3} {
  repair_timing -setup -setup_margin 0.3 -repair_tns 100
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.08} {
  repair_timing -hold -hold_margin 0.08
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/9_route_congestion_repair.rpt
estimate_parasitics -global_routing
set limits_after_repair [limit_violations]
set after_repair [corner_slacks]
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < -0.1} {
  error "setup still misses by [sta::time_sta_ui [sta::worst_slack_cmd max]] ns at global route"
}

# Repair antennas on the global routes. The nets that the diodes take over the fanout
# limit are repaired on the extracted routes (flow/eco_pt_top.tcl), because a second
# global route of the whole top here ended in congestion.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
run_clean check_placement {check_placement -verbose}

# Route in detail
set route_start [clock seconds]
detailed_route -output_drc $out/9_route_drc.rpt -verbose 1

# Repair what antennas the detailed routes still break, and route those nets again, up
# to five times. One round left one net of 24 on a release 1.2 top, and three left one
# of 33 on release 1.4's (33, 5, 2, 1). A net still left goes to the ECO stage, whose
# own antenna repair covers the whole top and which stops on any net it leaves.
tee -variable antenna_log [list check_antennas -report_file $out/9_route_antenna.rpt]
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
set antenna_nets_routed $antenna_nets
for {set round 0} {$antenna_nets > 0 && $round < 5} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -output_drc $out/9_route_drc.rpt -verbose 1
  tee -variable antenna_log [list check_antennas -report_file $out/9_route_antenna.rpt]
  regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
}
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set violations [regexp -all -line {^\s*violation type:} [exec cat $out/9_route_drc.rpt]]

run_clean check_placement {check_placement -verbose}

# Save
report_stage 9_route
add_to_report 9_route [concat [list "" "global route overflow $overflow" "edge diodes $diodes" "" "at global route"] \
  $at_global [list "" "branches at global route before balance"] $branches_at_global \
  [list "" "clock balance at global route"] $balance_at_global $clock_at_global \
  [list "" "branches at global route after balance"] $branches_after_balance \
  [list "" "after repair at global route"] $after_repair \
  [list "" "pins over a slew or load limit at global route: $limits_at_global before repair, $limits_after_repair after"] \
  [list "" [format "detailed route violations %d, antenna nets %d before and %d after repair, %.1f minutes" \
  $violations $antenna_nets_routed $antenna_nets $route_minutes] ""] [clock_arrivals clk_core] \
  [clock_arrivals clk_reg]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 -scenes slow > $out/9_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 -scenes fast >> $out/9_route_paths.rpt
write_db $out/9_route.odb
save_layout_image $out/9_route.png
if {$violations > 0} {
  error "$violations routing violations remain"
}
