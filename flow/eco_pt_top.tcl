# Top repair on the extracted routes

# The routed top times up to 0.4 ns worse once extracted than on its global routes, on
# long nets that weak gates drive round the SRAM rows. Repair therefore runs again on
# the extracted wires, and only the nets that it touches are routed again. The stage
# runs twice, the second time on the first one's extracted routes: with the spare
# groups in the bands, the first round's incremental route took one net of the output
# stage round a detour (0.060 to 0.110 pF, setup 0.621 to 0.003 ns), and a clock leaf
# of three spare groups and a register bank to 177 ps at the typical corner.
source flow/backend.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
load_corners $out/$::env(INPUT).odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Time the routed wires as extracted in their own session. Nets that repair changes
# fall back to placement estimates.
estimate_parasitics -placement
read_corner_spef $out/[expr {$::env(INPUT) eq "9_route" ? "9_route" : "$::env(INPUT)_routed"}].spef
set before [corner_slacks]
puts [join $before \n]

# Note each instance's master and place, to find what repair touches
set was [dict create]
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Every change from here on is routed again incrementally
global_route -start_incremental

# Repair slew, capacitance and fanout, with capacitance held to 80% of its limits in
# this session, and the fanout of the scan enable too, which the constraints hold
# constant. Slews are left at their Liberty limits. Held to 1.5 ns at slow, the repair
# changed 129 nets, and with the 1,059 nets routed again a capture register's output
# and a clock leaf took detours, for setup -1.46 ns. Held to 1 ns, while the estimates
# missed the extraction by 1.2 ns, it touched 2,500 cells and the incremental global
# route failed on congestion.
unset_case_analysis [get_ports scan_en]
repair_design -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# Give strong buffers to every net that still breaks a slew or capacitance limit on its
# extracted wire, each buffer driving at most 6 of the net's loads, so that the antenna
# diodes that the new routes may need keep it within the fanout of 8. One buffer for all
# 8 loads of a net came to 13 loads with its diodes. repair_design judges its fixes by
# placement estimates, which miss the detours that these nets take around the SRAMs. The
# SRAM pins are held to 85% of their limits, because the sign-off extraction reads their
# nets up to 13% heavier than this one.
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set_max_capacitance 0.054 [get_pins -of_objects $srams -filter "direction == output"]
tee -variable limit_log -quiet {report_check_types -max_slew -max_capacitance -violators}
set weak [dict create]
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [get_property $pin slew_max] > 0.5} {
    dict set weak [get_full_name $net] $net
  }
}
set limit_buffers 0
set limit_buffer_loads 6
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $limit_log] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net ne ""} {
    dict set weak [get_full_name $net] $net
  }
}
dict for {name net} $weak {
  set driver ""
  set odb_net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$odb_net eq "NULL"} {
    continue
  }
  foreach iterm [$odb_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
    lappend loads [list $pin $load_x]
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + $limit_buffer_loads - 1) / $limit_buffer_loads}]
  set size [expr {max(1, ([llength $loads] + $groups - 1) / $groups)}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name "limit_buffer_[incr limit_buffers]" \
      -net_name limit_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -load_pins [lmap entry [lrange $loads $first [expr {$first + $size - 1}]] {lindex $entry 0}]
  }
}
puts "[dict size $weak] nets over a slew or capacitance limit given $limit_buffers buffers"

# Upsize the tree buffers whose registers see a slow clock edge. A slope of 0.19 ns at
# the slow corner is about 150 ps at the typical one, the limit there.
set upsized [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] < 0.19} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set size {}
  regexp {^sg13g2_buf_(\d+)$} [get_property $inst ref_name] -> size
  if {$size ne "" && $size < 16 && ![dict exists $upsized [get_full_name $inst]]} {
    dict set upsized [get_full_name $inst] 1
    replace_cell $inst sg13g2_buf_[expr {$size * 2}]
  }
}
puts "[dict size $upsized] clock buffers upsized"

# Repair setup, then hold at both corners. The setup margin is 0.3 ns because a margin
# of 0.1 ns left the top 0.041 ns at sign-off, under the target of 0.20 ns. The hold
# margin is 0.16 ns because 0.1 ns left an SRAM address port at 0.021 ns at sign-off once
# the repaired nets were routed, under the target of 0.05 ns. Hold repair keeps 0.3 ns of
# setup on the paths it delays: without that, two delay cells on a segment input left it
# 0.005 ns of setup.
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.16 -setup_margin 0.3

# Take out the buffers that drive nothing, spares aside. Their input nets are routed
# again.
set unloaded_inputs [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  if {$input ne "NULL"} {
    dict set unloaded_inputs [$input getName] $input
  }
}
puts "[dict size $unloaded_inputs] buffers that drive nothing removed"

# Legalize only the new and resized cells. Every other cell is locked in place, because
# legalizing otherwise moved 2,000 neighbours and their 4,000 nets were more than the
# incremental global route could fit.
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

# Unroute every net of a new, resized or moved instance
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $was $name] && [dict get $was $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $unloaded_inputs {
  dict set touched $name $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$changed instances changed, [dict size $touched] nets to route again"

# Route the touched nets globally, then in detail
global_route -end_incremental -congestion_report_file $out/${stage}_congestion.rpt
set route_start [clock seconds]
detailed_route -output_drc $out/${stage}_drc.rpt -verbose 1

# Repair antennas on the new routes
tee -variable antenna_log [list check_antennas -report_file $out/${stage}_antenna.rpt]
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
set antenna_nets_routed $antenna_nets
for {set round 0} {$antenna_nets > 0 && $round < 3} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -output_drc $out/${stage}_drc.rpt -verbose 1
  tee -variable antenna_log [list check_antennas -report_file $out/${stage}_antenna.rpt]
  regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
}

# Gate pins whose cumulative antenna ratio on some metal layer, as check_antennas
# counts it, lies within the fraction of a limit of 200 or less, that is where no
# driver's diffusion protects the gate yet: a list of net, instance, pin, ratio, limit
# and layer. Every line of the verbose report must be read, or the stage stops.
proc near_limit_antenna_pins {report fraction} {
  check_antennas -verbose -report_file $report
  set file [open $report]
  set found [dict create]
  set pins 0
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*$} $line]} {
    } elseif {[regexp {^Net: (\S+)$} $line -> net]} {
    } elseif {[regexp {^  Pin:\s+(\S+)/(\S+) \(\S+\)$} $line -> inst mterm]} {
      set pin [list $inst $mterm]
      incr pins
    } elseif {[regexp {^    Layer: (\S+)$} $line -> layer]} {
      set ratio ""
    } elseif {[regexp {^      Partial area ratio:\s+[-0-9.]+$} $line]} {
    } elseif {[regexp {^      Cumulative area ratio:\s+([-0-9.]+)$} $line -> ratio]} {
    } elseif {[regexp {^      Required ratio:\s+([-0-9.]+) \((Gate area|Side area|Cumulative area|Cumulative side area)\)\s*$} \
      $line -> limit kind]} {
      if {$kind eq "Cumulative area" && $limit > 0 && $limit <= 200 && $ratio ne "" && $ratio > $fraction * $limit} {
        set key [list $net {*}$pin]
        if {![dict exists $found $key] || [lindex [dict get $found $key] 0] < $ratio} {
          dict set found $key [list $ratio $limit $layer]
        }
      }
    } else {
      close $file
      error "near_limit_antenna_pins: unread line in $report: $line"
    }
  }
  close $file
  if {$pins == 0} {
    error "near_limit_antenna_pins: no pin in $report"
  }
  set result {}
  dict for {key value} $found {
    lappend result [concat $key $value]
  }
  return $result
}

# Put a diode beside each gate that check_antennas puts within 10% of the cumulative
# limit where no driver protects it, and route those nets again. This margin covers the
# difference between check_antennas and the kit's deck with only diodes credited, which
# read one scan data input of release 1.3 at 200.4 against 200 where check_antennas
# gave 197.95, so that no repair had run.
# Returns the number of diodes placed.
proc near_limit_diodes {round} {
  set block [ord::get_db_block]
  set pins [near_limit_antenna_pins $::out/${::stage}_antenna_near_$round.rpt 0.9]
  if {![llength $pins]} {
    return 0
  }
  global_route -start_incremental
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes {}
  set nets [dict create]
  foreach entry $pins {
    lassign $entry net_name inst_name mterm_name ratio limit layer
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "near_limit_diodes: no instance $inst_name or net $net_name"
    }
    set diode [odb::dbInst_create $block $master "near_limit_diode_[incr ::near_limit_count]"]
    lassign [[$inst findITerm $mterm_name] getAvgXY] found x y
    $diode setLocation $x [[$inst getBBox] yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes $diode
    dict set nets $net_name $net
    puts [format "near-limit diode beside %s/%s, ratio %.2f of %.0f on %s" $inst_name $mterm_name $ratio $limit $layer]
  }
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $diodes && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name net} $nets {
    dict set ::touched $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::out/${::stage}_drc.rpt -verbose 1
  return [llength $diodes]
}
set near_limit_count 0
for {set round 1} {$round <= 2 && [near_limit_diodes $round] > 0} {incr round} {
  tee -variable antenna_log [list check_antennas -report_file $out/${stage}_antenna.rpt]
  regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
  for {set repair 0} {$antenna_nets > 0 && $repair < 3} {incr repair} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    detailed_route -output_drc $out/${stage}_drc.rpt -verbose 1
    tee -variable antenna_log [list check_antennas -report_file $out/${stage}_antenna.rpt]
    regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
  }
}
puts "$near_limit_count diodes beside gates near the cumulative antenna limit"

# Nets that drive more than the Liberty fanout of 8, antenna diodes counted
proc over_fanout_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver ne "" && $loads > 8} {
      lappend found $net
    }
  }
  return $found
}

# Bring the nets that the diodes took over the fanout of 8 back within it: the loads
# other than diodes that lie farthest from the driver move behind a new buffer at their
# centre, and those nets are routed again. A repeater of the global route's repair
# came to 4 registers and 5 diodes here, and one long net to a single gate to 12
# diodes. Every other cell stays where it is.
set fanout_buffers 0
set spare_diodes {}
for {set round 0} {[llength [set over [over_fanout_nets]]] && $round < 2} {incr round} {
  global_route -start_incremental
  set old_names [dict create]
  foreach inst [$block getInsts] {
    dict set old_names [$inst getName] 1
  }
  foreach net $over {
    set driver ""
    set loads {}
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      incr count
      if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    lassign [$driver getAvgXY] found dx dy
    set placed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend placed [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
    set needed [expr {$count - 7}]
    if {[llength $placed] >= max(2, $needed)} {
      set moving [lrange [lsort -integer -decreasing -index 3 $placed] 0 [expr {$needed - 1}]]
      set master sg13g2_buf_2
      set toward 1.0
    } elseif {[llength $placed]} {
      # Mostly diodes on one long wire: a repeater halfway to the gates takes them all,
      # the diodes come off, and antenna repair runs again on the two halves
      set moving $placed
      set master sg13g2_buf_4
      set toward 0.5
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          lappend spare_diodes [$iterm getInst]
        }
      }
    } else {
      error "[$net getName] drives $count loads and no gate"
    }
    set pins {}
    set x 0.0
    set y 0.0
    foreach entry $moving {
      set iterm [lindex $entry 0]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set x [expr {$x + [lindex $entry 1] / 1000.0 / [llength $moving]}]
      set y [expr {$y + [lindex $entry 2] / 1000.0 / [llength $moving]}]
    }
    set x [expr {$dx / 1000.0 + $toward * ($x - $dx / 1000.0)}]
    set y [expr {$dy / 1000.0 + $toward * ($y - $dy / 1000.0)}]
    set name "fanout_buffer_[incr fanout_buffers]"
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $master -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name fanout_net
  }
  foreach diode $spare_diodes {
    odb::dbInst_destroy $diode
  }
  set spare_diodes {}
  set new_buffers {}
  foreach inst [$block getInsts] {
    if {![dict exists $old_names [$inst getName]]} {
      lappend new_buffers $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_buffers && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set fanout_touched [dict create]
  foreach inst $new_buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set fanout_touched [$net getName] $net
      }
    }
  }
  dict for {name net} $fanout_touched {
    dict set touched $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/${stage}_drc.rpt -verbose 1
  tee -variable antenna_log [list check_antennas -report_file $out/${stage}_antenna.rpt]
  regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
  for {set repair 0} {$antenna_nets > 0 && $repair < 3} {incr repair} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    detailed_route -output_drc $out/${stage}_drc.rpt -verbose 1
    tee -variable antenna_log [list check_antennas -report_file $out/${stage}_antenna.rpt]
    regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
  }
}
puts "$fanout_buffers buffers put behind nets over the fanout of 8"
set near_limit_left [llength [near_limit_antenna_pins $out/${stage}_antenna_near.rpt 0.9]]
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set violations [regexp -all -line {^\s*violation type:} [exec cat $out/${stage}_drc.rpt]]
run_clean check_placement {check_placement -verbose}
write_db $out/$stage.odb

# Time the new routes. The database is written, so extraction may change it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/${stage}_routed.spef
read_corner_spef $out/${stage}_routed.spef

# Save
report_stage $stage
add_to_report $stage [concat {{} {extracted before repair}} $before {{} {extracted after repair}} [corner_slacks] \
  [list "" [format "%d instances changed, %d nets routed again, detailed route violations %d,\
  antenna nets %d before and %d after repair, %d diodes beside gates within 10%% of the cumulative\
  antenna limit and %d such gates left, %d buffers for nets over the fanout of 8, %.1f minutes" \
  $changed [dict size $touched] $violations $antenna_nets_routed $antenna_nets $near_limit_count $near_limit_left \
  $fanout_buffers $route_minutes] ""] [clock_arrivals clk_core] [clock_arrivals clk_reg]]
report_check_types -max_slew -max_capacitance -violators >> $out/$stage.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 -scenes slow > $out/${stage}_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 -scenes fast >> $out/${stage}_paths.rpt
if {$violations > 0 || $antenna_nets > 0} {
  error "$violations routing violations and $antenna_nets antenna nets remain"
}
