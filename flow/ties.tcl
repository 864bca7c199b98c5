# Shared tie cells

# Each tie cell drives at most the Liberty fanout of 8 pins. Before placement the pins
# are grouped in instance-name order, which keeps a register bank together, so that
# the floorplan counts the tie cells it will hold. Once placed, the pins are grouped
# again by place, each group around a seed pin and within a radius, and each tie cell
# goes to the middle of its group.
set tie_fanout 8

# Load pins of every tie cell of one master, taken off their nets. The tie cells and
# nets are removed, except a net that reaches a port, which keeps its tie cell for the
# port alone. Synthesis gives each constant one tie cell for the whole block.
proc take_tie_loads {master} {
  set block [ord::get_db_block]
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm
          $iterm disconnect
        }
      }
      if {[llength [$net getBTerms]]} {
        continue
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
  return $loads
}

# Tie one group of pins to a new tie cell, placed at the group's middle where the pins
# are placed
proc tie_group {master port name pins placed} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm $port] connect $net
  set xs {}
  set ys {}
  foreach iterm $pins {
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$placed} {
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [expr {$placed ? ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0 : 0.0}]
}

# Group the pins in instance-name order, before placement
proc share_ties_by_name {} {
  set report {}
  foreach {master port prefix} {sg13g2_tiehi L_HI tie_high sg13g2_tielo L_LO tie_low} {
    set pins [lsort -command {apply {{a b} {
      string compare [[$a getInst] getName] [[$b getInst] getName]}}} [take_tie_loads $master]]
    set groups 0
    for {set index 0} {$index < [llength $pins]} {incr index $::tie_fanout} {
      tie_group $master $port ${prefix}_[incr groups] \
        [lrange $pins $index [expr {$index + $::tie_fanout - 1}]] 0
    }
    lappend report [format "%s: %d pins on %d tie cells" $master [llength $pins] $groups]
  }
  return $report
}

# Group the placed pins by place: each group takes the unassigned pin lowest in the core
# and its nearest unassigned neighbours within the radius (um)
proc share_ties_by_place {radius} {
  set bin 10000
  set reach [expr {int(ceil($radius * 1000.0 / $bin))}]
  set report {}
  foreach {master port prefix} {sg13g2_tiehi L_HI tie_high sg13g2_tielo L_LO tie_low} {
    set pins [take_tie_loads $master]
    set bins [dict create]
    set where [dict create]
    set order {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      dict set where $iterm [list $x $y]
      dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $iterm
      lappend order [list $iterm $y $x]
    }
    set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]
    set assigned [dict create]
    set groups 0
    set spans {}
    foreach entry $order {
      set seed [lindex $entry 0]
      if {[dict exists $assigned $seed]} {
        continue
      }
      lassign [dict get $where $seed] x y
      set near {}
      for {set dx -$reach} {$dx <= $reach} {incr dx} {
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
          set key "[expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}]"
          if {![dict exists $bins $key]} {
            continue
          }
          foreach iterm [dict get $bins $key] {
            if {$iterm eq $seed || [dict exists $assigned $iterm]} {
              continue
            }
            lassign [dict get $where $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance <= $radius * 1000} {
              lappend near [list $iterm $distance]
            }
          }
        }
      }
      set group [list $seed]
      foreach candidate [lrange [lsort -integer -index 1 $near] 0 [expr {$::tie_fanout - 2}]] {
        lappend group [lindex $candidate 0]
      }
      foreach iterm $group {
        dict set assigned $iterm 1
      }
      lappend spans [tie_group $master $port ${prefix}_[incr groups] $group 1]
    }
    set spans [lsort -real $spans]
    lappend report [format "%s: %d pins on %d tie cells, group span median %.1f um, largest %.1f um" \
      $master [llength $pins] $groups \
      [expr {[llength $spans] ? [lindex $spans [expr {[llength $spans] / 2}]] : 0.0}] \
      [expr {[llength $spans] ? [lindex $spans end] : 0.0}]]
  }
  return $report
}

# Append the tie lines to a stage report
proc add_tie_report {stage lines} {
  set file [open $::out/$stage.rpt a]
  puts $file [join $lines \n]
  close $file
}
