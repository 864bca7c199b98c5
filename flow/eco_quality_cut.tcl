# Segment quality cut on the routed top

source flow/backend.tcl
set ::clock_tree_built 1
load_corners $::env(START).odb
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $out/eco_patch.tcl

# Time the released wires as extracted; new and changed nets fall back to estimates
estimate_parasitics -placement
read_corner_spef $::env(START).spef
set before [corner_slacks]
puts [join $before \n]

# Note each instance's master and place, to find what the patch touches
set was [dict create]
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $name/$pin"
  }
  return $iterm
}

# A net by name; an input port that nothing read yet gets its net here
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no net $name"
  }
  set net [odb::dbNet_create $::block $name]
  $bterm connect $net
  return $net
}

proc sinks {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Clear the rows and open the global routes for the edit
remove_fillers
global_route -start_incremental

# Create the copied gates and the new flops, as the released scan flop
set added {}
foreach net $eco_nets {
  odb::dbNet_create $block [lindex $net 0]
}
foreach cell [concat $eco_cells $eco_flops] {
  lassign $cell name master
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name ($master)"
  }
  lappend added $inst
}
foreach connection $eco_connections {
  lassign $connection inst pin net
  [find_iterm $inst $pin] connect [find_net $net]
}

# Tie each constant pin with a cell of its own, as the released flow does
set ties 0
foreach tie $eco_ties {
  lassign $tie inst pin value
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set tie_cell [odb::dbInst_create $block [$db findMaster $master] "${inst}_qc_tie"]
  set net [odb::dbNet_create $block "qc_tie_net_[incr ties]"]
  [$tie_cell findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  [find_iterm $inst $pin] connect $net
  lappend added $tie_cell
}

# Move each changed end point to its new cone
set touched_nets [dict create]
foreach rewire $eco_rewire {
  lassign $rewire inst pin net
  set iterm [find_iterm $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [find_net $net]
}

# Remove the gates that now drive nothing, and the nets left empty
foreach cell $eco_removed {
  set inst [find_inst [lindex $cell 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
set emptied 0
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "[llength $eco_cells] gates and [llength $eco_flops] flops added, $ties ties,\
  [llength $eco_rewire] end points moved, [llength $eco_removed] cells and $emptied nets removed"

# Buffer each newly read input port at its pin, with a diode on the port's wire
set port_buffers 0
foreach port $eco_read_ports {
  set bterm [$block findBTerm [lindex $port 0]]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "input_qc_[incr port_buffers]"]
  set buffered [odb::dbNet_create $block "net_input_qc_$port_buffers"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set box [$bterm getBBox]
  set pin_location [list [$box xMin] [$box yMin]]
  $buffer setLocation {*}$pin_location
  $buffer setPlacementStatus PLACED
  set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] "edge_diode_qc_$port_buffers"]
  [$diode findITerm A] connect $net
  $diode setLocation {*}$pin_location
  $diode setPlacementStatus PLACED
  lappend added $buffer $diode
}

# Place the new cells. A flop that captures a port sits at the port's buffer, beside the
# released capture registers. Every other new cell starts at the middle of its placed
# neighbours and is then moved to the middle of all its neighbours, released or new, a
# few times over. Nets of more than 16 pins (resets, enables) pull nothing.
proc neighbours {inst} {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && ![string match sg13g2_tie* [[$neighbour getMaster] getName]]} {
        lappend others $neighbour
      }
    }
    foreach bterm [$net getBTerms] {
      lappend others $bterm
    }
  }
  return $others
}

proc middle {objects} {
  set points {}
  foreach object $objects {
    if {[string match *dbBTerm* $object]} {
      set box [$object getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    } elseif {[$object getPlacementStatus] ne "NONE"} {
      lappend points [location $object]
    }
  }
  if {[llength $points] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

set capture {}
foreach cell $eco_flops {
  set flop [find_inst [lindex $cell 0]]
  foreach other [[[$flop findITerm D] getNet] getITerms] {
    if {[string match input_qc_* [[$other getInst] getName]]} {
      $flop setLocation {*}[location [$other getInst]]
      $flop setPlacementStatus PLACED
      lappend capture $flop
    }
  }
}
set movable [lmap inst $added {expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]}}]
set unplaced $movable
while {[llength $unplaced] > 0} {
  set left {}
  foreach inst $unplaced {
    set point [middle [neighbours $inst]]
    if {$point eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    error "[llength $left] new cells have no placed neighbour"
  }
  set unplaced $left
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $movable {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      $inst setLocation {*}[middle [neighbours $inst]]
    }
  }
}

# Tie cells sit beside the pin that they hold
foreach inst $added {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other getInst] ne $inst} {
            $inst setLocation {*}[location [$other getInst]]
          }
        }
      }
    }
    $inst setPlacementStatus PLACED
  }
}

# Move the new loads of a released net behind a buffer of their own where the net now
# has more than 8 loads, the kit's fanout limit
set fanout_buffers 0
set gained [dict create]
set new_nets [dict create]
foreach net $eco_nets {
  dict set new_nets [lindex $net 0] 1
}
foreach connection [concat $eco_connections $eco_rewire] {
  lassign $connection inst pin net
  set odb_net [find_net $net]
  if {![dict exists $new_nets $net] && [llength [$odb_net getBTerms]] == 0} {
    dict lappend gained [$odb_net getName] [find_iterm $inst $pin]
  }
}
dict for {name loads} $gained {
  set net [$block findNet $name]
  if {[sinks $net] <= 8} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "qc_fanout_[incr fanout_buffers]"]
  set split [odb::dbNet_create $block "qc_fanout_net_$fanout_buffers"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $split
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $split
  $buffer setLocation {*}[middle [lmap iterm $loads {$iterm getInst}]]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  puts "$name: [llength $loads] new loads behind [$buffer getName]"
}

# Find the register tree's leaves that clk_core reaches through buffers alone
proc ungated_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Only the register tree's leaves serve. The other clk_core leaves clock the SRAMs about
# 1.4 ns earlier, which a new flop on them loses from every path into it.
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clk_core_regs [$net getName]] && [ungated_root $net] eq "clk_core"} {
    lappend leaves $net
  }
}

# Scan enables come from nets of the scan_en tree, and chains pass through new flops
# beside a released flop of the same clock
set enables [dict create]
set stitch_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [lsearch -exact $added $inst] >= 0} {
    continue
  }
  set enable [[$inst findITerm SCE] getNet]
  dict set enables [$enable getName] $enable
  if {[lsearch -exact $leaves [[$inst findITerm CLK] getNet]] >= 0} {
    lappend stitch_flops $inst
  }
}
puts "[llength $leaves] ungated clk_core leaves, [dict size $enables] scan enable nets,\
  [llength $stitch_flops] flops to stitch beside"

proc nearest {candidates place {limit 8}} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate object at load
    if {$load >= $limit} {
      continue
    }
    set cost [distance $at $place]
    if {$best eq "" || $cost < $best_cost} {
      set best $object
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no candidate under $limit loads"
  }
  return $best
}

proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location [$iterm getInst]]
    }
  }
  return [location [[lindex [$net getITerms] 0] getInst]]
}

foreach cell $eco_flops {
  set flop [find_inst [lindex $cell 0]]
  set place [location $flop]

  # Clock from the nearest leaf with room for a sink. The final report counted one more
  # load on a leaf than the sinks counted here, so a leaf takes new sinks up to 7.
  set clock [nearest [lmap net $leaves {list $net [net_place $net] [sinks $net]}] $place 7]
  [$flop findITerm CLK] connect $clock
  puts "[$flop getName]: clock [$clock getName] ([sinks $clock] sinks)"

  # Move the flop among the leaf's other sinks, where the leaf's wire is short. A capture
  # flop then sits further from its port, which the input budget allows.
  set sinks_place [middle [lmap iterm [$clock getITerms] {expr {[$iterm getInst] ne $flop && [$iterm isInputSignal] ?
    [$iterm getInst] : [continue]}}]]
  if {[distance $sinks_place [location $flop]] > 100000} {
    $flop setLocation {*}$sinks_place
    set place $sinks_place
  }

  # Scan enable from the nearest enable net with room for a load
  set enable [nearest [lmap net [dict values $enables] {list $net [net_place $net] [sinks $net]}] $place]
  [$flop findITerm SCE] connect $enable

  # Take the place of the nearest released flop in its chain
  set next [nearest [lmap inst $stitch_flops {list $inst [location $inst] 0}] $place]
  set scan_input [$next findITerm SCD]
  set chain_net [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SCD] connect $chain_net
  $scan_input connect [[$flop findITerm Q] getNet]
  puts "[$flop getName]: scan from [$chain_net getName], to [$next getName]"
}
global_connect
write_db $out/10_qc_edit.odb

# Repair slew, capacitance and fanout and then timing, on the new and changed nets only.
# The setup margin is 0.4 ns because the new nets, timed by placement estimates here,
# read up to 0.4 ns slower once routed and extracted.
# Released cells that no changed net reaches, and released nets that the patch left
# alone, are held as they are. No released buffer is removed, and no pins are swapped,
# since repair stops on a swap at a held net. A released cell on a changed net may be resized
# while the buffers are chosen, and gets its master back afterwards, so that none moves. New nets are timed by placement
# estimates and released ones by the released extraction; its entries for pins that the
# patch removed are left out with a warning each.
set changed_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach rewire $eco_rewire {
  set net [[find_iterm [lindex $rewire 0] [lindex $rewire 1]] getNet]
  dict set changed_nets [$net getName] $net
}
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed_nets $name $net
  }
}
set free_cells [dict create]
dict for {name net} $changed_nets {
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
  if {![dict exists $changed_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "[dict size $changed_nets] nets and [dict size $free_cells] cells free for repair,\
  $held_cells cells and $held_nets nets held"
estimate_parasitics -placement
read_corner_spef $::env(START).spef
set edited [corner_slacks]
puts [join $edited \n]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.4 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 0.1
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Give every released cell that repair resized its own master back, so that none moves
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $was $name] && [lindex [dict get $was $name] 0] ne [[$inst getMaster] getName]} {
    $inst swapMaster [$db findMaster [lindex [dict get $was $name] 0]]
    incr restored
  }
}
puts "$restored released cells given their masters back"

# Legalize only the new and resized cells; every released cell stays where it was
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $was $name] && [lindex [dict get $was $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
run_clean check_placement {check_placement -verbose}
write_db $out/10_qc_repair.odb

# Unroute every net of a new, resized or moved instance, and every net whose pins changed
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
  if {[dict exists $was $name] && [lindex [dict get $was $name] 1] ne [lindex $now 1]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name flag} $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$changed instances new or changed, $moved released instances moved, [dict size $touched] nets to route again"

# Route the touched nets globally, then in detail
global_route -end_incremental -congestion_report_file $out/10_qc_congestion.rpt
set route_start [clock seconds]
detailed_route -output_drc $out/10_qc_drc.rpt -verbose 1

# Repair antennas on the new routes
tee -variable antenna_log [list check_antennas -report_file $out/10_qc_antenna.rpt]
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
set antenna_nets_routed $antenna_nets
for {set round 0} {$antenna_nets > 0 && $round < 3} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -output_drc $out/10_qc_drc.rpt -verbose 1
  tee -variable antenna_log [list check_antennas -report_file $out/10_qc_antenna.rpt]
  regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
}
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set violations [regexp -all -line {^\s*violation type:} [exec cat $out/10_qc_drc.rpt]]
run_clean check_placement {check_placement -verbose}
write_db $out/10_quality_cut.odb

# Time the new routes. The database is written, so extraction may change it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/10_quality_cut.spef
read_corner_spef $out/10_quality_cut.spef

# Save
report_stage 10_quality_cut
add_to_report 10_quality_cut [concat {{} {released, extracted}} $before {{} {patched, before repair}} $edited \
  {{} {patched and routed, extracted}} [corner_slacks] \
  [list "" [format "%d gates, %d flops, %d ties and %d port buffers added, %d cells removed, %d end points moved,\
  %d instances new or changed, %d released instances moved, %d nets routed again, detailed route violations %d,\
  antenna nets %d before and %d after repair, %.1f minutes" [llength $eco_cells] [llength $eco_flops] $ties \
  $port_buffers [llength $eco_removed] [llength $eco_rewire] $changed $moved [dict size $touched] $violations \
  $antenna_nets_routed $antenna_nets $route_minutes] ""] [clock_arrivals clk_core] [clock_arrivals clk_reg]]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/10_quality_cut.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 -scenes slow > $out/10_quality_cut_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 -scenes fast >> $out/10_quality_cut_paths.rpt
if {$violations > 0 || $antenna_nets > 0} {
  error "$violations routing violations and $antenna_nets antenna nets remain"
}
