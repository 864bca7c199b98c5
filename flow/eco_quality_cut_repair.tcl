# Repair of the quality cut on its extracted routes

# The new nets time up to 1 ns slower once routed and extracted than on placement
# estimates, mostly on the QUAL_MIN write path, whose gates are the synthesized unit
# sizes. Repair runs again on the extracted wires, on the cells that the ECO added and
# the nets they touch, and only the nets that it changes are routed again.
source flow/backend.tcl
set ::clock_tree_built 1
load_corners $out/$::env(INPUT).odb
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement
read_corner_spef $out/$::env(INPUT).spef
set before [corner_slacks]
puts [join $before \n]

# Cells of the released database
set released [dict create]
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START).odb
foreach inst [[[$start getChip] getBlock] getInsts] {
  dict set released [$inst getName] 1
}
odb::dbDatabase_destroy $start

# Note each instance's master and place, to find what repair touches
set was [dict create]
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Hold every net without an added cell on it, and every released cell that no such net
# reaches. Clock nets are held too.
set free_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] || [[$inst getMaster] isFiller]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match clknet_* [$net getName]]} {
      dict set free_nets [$net getName] $net
    }
  }
}
set free_cells [dict create]
dict for {name net} $free_nets {
  foreach iterm [$net getITerms] {
    dict set free_cells [[$iterm getInst] getName] 1
  }
}
set held_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "[dict size $free_nets] nets and [dict size $free_cells] cells free for repair,\
  $held_cells cells and $held_nets nets held"

# Repair slew and capacitance on the extracted wires, then setup and hold at both
# corners with every released cell held, since resizing a released gate on a changed net
# would move its neighbours
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
foreach name [dict keys $free_cells] {
  if {[dict exists $released $name]} {
    [$block findInst $name] setDoNotTouch 1
  }
}
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# A released cell that repair resized keeps its new master where that fits in its place
# beside its neighbours, and gets its own master back otherwise, so that none moves
proc overlaps {inst} {
  set box [$inst getBBox]
  foreach other [$::block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      return 1
    }
  }
  return 0
}

set resized 0
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [lindex [dict get $was $name] 0] ne [[$inst getMaster] getName]} {
    if {[overlaps $inst]} {
      $inst swapMaster [$db findMaster [lindex [dict get $was $name] 0]]
      incr restored
    } else {
      incr resized
    }
  }
}
puts "$resized released cells resized in place, $restored given their masters back"

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $was $name] && ([lindex [dict get $was $name] 0] eq [[$inst getMaster] getName] ||
      [dict exists $released $name]) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
run_clean check_placement {check_placement -verbose}

# Unroute every net of a new, resized or moved instance
set touched [dict create]
set changed 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $was $name] && [dict get $was $name] eq $now} {
    continue
  }
  incr changed
  if {[dict exists $released $name] && [lindex [dict get $was $name] 1] ne [lindex $now 1]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$changed instances new or changed, $moved released instances moved, [dict size $touched] nets to route again"

# Route the touched nets globally, then in detail, and repair their antennas
global_route -end_incremental -congestion_report_file $out/11_qc_congestion.rpt
set route_start [clock seconds]
detailed_route -output_drc $out/11_qc_drc.rpt -verbose 1
tee -variable antenna_log [list check_antennas -report_file $out/11_qc_antenna.rpt]
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
set antenna_nets_routed $antenna_nets
for {set round 0} {$antenna_nets > 0 && $round < 3} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -output_drc $out/11_qc_drc.rpt -verbose 1
  tee -variable antenna_log [list check_antennas -report_file $out/11_qc_antenna.rpt]
  regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
}
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set violations [regexp -all -line {^\s*violation type:} [exec cat $out/11_qc_drc.rpt]]
run_clean check_placement {check_placement -verbose}
write_db $out/11_quality_cut_repair.odb

# Time the new routes. The database is written, so extraction may change it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/11_quality_cut_repair.spef
read_corner_spef $out/11_quality_cut_repair.spef

# Save
report_stage 11_quality_cut_repair
add_to_report 11_quality_cut_repair [concat {{} {extracted before repair}} $before {{} {extracted after repair}} \
  [corner_slacks] [list "" [format "%d instances new or changed, %d released instances moved, %d released cells\
  resized in place and %d given their masters back, %d nets routed again, detailed route violations %d, antenna nets\
  %d before and %d after repair, %.1f minutes" $changed $moved $resized $restored [dict size $touched] $violations \
  $antenna_nets_routed $antenna_nets $route_minutes] ""] [clock_arrivals clk_core] [clock_arrivals clk_reg]]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/11_quality_cut_repair.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 -scenes slow > $out/11_quality_cut_repair_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 -scenes fast >> $out/11_quality_cut_repair_paths.rpt
if {$violations > 0 || $antenna_nets > 0} {
  error "$violations routing violations and $antenna_nets antenna nets remain"
}
