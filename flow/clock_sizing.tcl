# Clock tree sizing and balance

# The tree builder gives every stage one buffer size. Here the trunk stages take a
# middle size, and each leaf takes the size that brings its registers to the arrival
# of the rest of its branch, so that light leaves are small and heavy ones strong. The
# branches behind each clock gate are then brought to one mean arrival by delay cells
# at the gate's clock pin. All arrivals are at the slow corner, as the port budgets and
# the skew target count them.
set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Driver of a net, or "" for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Whether an instance is a buffer of a clock tree
proc clock_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  expr {$output ne "NULL" && [$output getSigType] eq "CLOCK"}
}

# Clock buffers that drive only register clock pins, and those that drive only further
# stages. A buffer that drives a macro, or both kinds, keeps its size.
proc clock_buffer_levels {} {
  set leaves {}
  set trunks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![clock_buffer $inst]} {
      continue
    }
    set registers 0
    set others 0
    set stages 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match *lgcp* [$master getName]]} {
        incr stages
      } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      } else {
        incr others
      }
    }
    if {$stages && !$registers && !$others} {
      lappend trunks $inst
    } elseif {$registers && !$stages && !$others} {
      lappend leaves $inst
    }
  }
  return [list $leaves $trunks]
}

# Clock gate above a cell, through buffers only, or "root"
proc branch_gate {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return root
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return root
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      return $driver
    }
    set inst $driver
  }
}

# Slow arrival (ns) at each register clock pin, grouped by leaf buffer and by branch.
# Registers clocked straight from a gate form a branch of their own with no leaf.
proc clock_branches {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set by_leaf [dict create]
  set by_branch [dict create]
  dict for {pin corners} $pins {
    set arrival [expr {[dict get $corners slow] * 1e9}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set branch root
    } elseif {[string match *lgcp* [[$driver getMaster] getName]]} {
      set branch $driver
    } else {
      set branch [branch_gate $driver]
      dict lappend by_leaf $driver $arrival
    }
    dict lappend by_branch $branch $arrival
  }
  return [list $by_leaf $by_branch]
}

proc resize_cell {inst master} {
  replace_cell [sta::find_instance [$inst getName]] $master
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Resize one cell to the next size up or down the list, if there is one
proc step_size {inst direction} {
  set sizes $::clock_sizes
  set index [lsearch $sizes [[$inst getMaster] getName]]
  set next [expr {$index + $direction}]
  if {$index < 0 || $next < 0 || $next >= [llength $sizes]} {
    return 0
  }
  resize_cell $inst [lindex $sizes $next]
  return 1
}

# Give the registers that hang on a trunk stage a leaf of their own, so that they come
# one stage later like the rest and the leaf can be sized with them
proc split_mixed_stages {leaf_size} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![clock_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set registers {}
    set stages 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match *lgcp* [$master getName]]} {
        incr stages
      } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {!$stages || ![llength $registers]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set name "clock_leaf_[incr split]"
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_size] $name]
    $leaf setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $leaf setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $branch
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  detailed_placement
  estimate_parasitics -placement
  return "$split groups of registers on trunk stages given a leaf of their own"
}

# Set the trunk stages to one size, and start every leaf from the small end
proc size_clock_levels {trunk_size leaf_size} {
  lassign [clock_buffer_levels] leaves trunks
  set changed 0
  foreach inst $trunks {
    if {[[$inst getMaster] getName] ne $trunk_size} {
      resize_cell $inst $trunk_size
      incr changed
    }
  }
  foreach inst $leaves {
    if {[[$inst getMaster] getName] ne $leaf_size} {
      resize_cell $inst $leaf_size
      incr changed
    }
  }
  estimate_parasitics -placement
  return [format "%d trunk and %d leaf buffers, %d resized to %s and %s" \
    [llength $trunks] [llength $leaves] $changed $trunk_size $leaf_size]
}

# Step each leaf whose registers are late against the median leaf of its branch up one
# size, and each early one down, until every leaf is within the tolerance (ns). A leaf
# never steps back the way it came, which would only swap it between two sizes.
proc balance_leaves {tolerance rounds} {
  set lines {}
  set moved [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [clock_branches] by_leaf by_branch
    set leaf_means [dict create]
    dict for {leaf arrivals} $by_leaf {
      dict lappend leaf_means [branch_gate $leaf] [list $leaf [mean $arrivals]]
    }
    set up 0
    set down 0
    dict for {branch entries} $leaf_means {
      set sorted [lsort -real -index 1 $entries]
      set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
      foreach entry $sorted {
        lassign $entry leaf arrival
        set last [expr {[dict exists $moved $leaf] ? [dict get $moved $leaf] : 0}]
        if {$arrival > $median + $tolerance && $last >= 0 && [step_size $leaf 1]} {
          dict set moved $leaf 1
          incr up
        } elseif {$arrival < $median - 2 * $tolerance && $last <= 0 && [step_size $leaf -1]} {
          dict set moved $leaf -1
          incr down
        }
      }
    }
    lappend lines [format "leaf round %d: %d leaves up a size, %d down" $round $up $down]
    if {$up + $down == 0} {
      break
    }
    estimate_parasitics -placement
  }
  return $lines
}

# Put a cell in front of one clock pin, at the pin
proc insert_clock_cell {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $branch
  $iterm connect $branch
  return $cell
}

# Slow arrival (ns) at a block's clock pin
proc block_pin_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk_core slow] * 1e9}]
}

# Treat the leaves that sizing cannot bring to their branch's median: a late leaf already
# at the largest size gets a stronger driver, and an early one at the smallest size a
# small buffer in front of it
proc balance_leaf_ends {tolerance} {
  set sizes $::clock_sizes
  lassign [clock_branches] by_leaf by_branch
  set leaf_means [dict create]
  dict for {leaf arrivals} $by_leaf {
    dict lappend leaf_means [branch_gate $leaf] [list $leaf [mean $arrivals]]
  }
  set stronger [dict create]
  set delayed 0
  dict for {branch entries} $leaf_means {
    set sorted [lsort -real -index 1 $entries]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
    foreach entry $sorted {
      lassign $entry leaf arrival
      set master [[$leaf getMaster] getName]
      if {$arrival > $median + 2 * $tolerance && $master eq [lindex $sizes end]} {
        set driver [net_driver [[$leaf findITerm A] getNet]]
        if {$driver ne "" && [clock_buffer $driver] && [[$driver getMaster] getName] eq "sg13g2_buf_8"} {
          dict set stronger [$driver getName] $driver
        }
      } elseif {$arrival < $median - 4 * $tolerance && $master eq [lindex $sizes 0]} {
        insert_clock_cell [$leaf findITerm A] sg13g2_buf_1 "clock_leaf_delay_[incr delayed]"
      }
    }
  }
  dict for {name driver} $stronger {
    resize_cell $driver sg13g2_buf_16
  }
  detailed_placement
  estimate_parasitics -placement
  return [format "leaf ends: %d drivers of late leaves made sg13g2_buf_16, %d early leaves delayed" \
    [dict size $stronger] $delayed]
}

# Step up each clock buffer whose edge at any of its loads is slower than the limit (ns,
# slow corner on placement estimates). The sign-off bar is 150 ps at the typical
# corner, and a leaf at 0.27 ns here gave 0.164 ns there once routed.
proc repair_clock_slews {limit rounds} {
  set lines {}
  for {set round 0} {$round < $rounds} {incr round} {
    set stepped 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![clock_buffer $inst]} {
        continue
      }
      set worst 0.0
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst > $limit} {
        incr stepped [step_size $inst 1]
      }
    }
    lappend lines [format "slew round %d: %d clock buffers up a size" $round $stepped]
    if {!$stepped} {
      break
    }
    estimate_parasitics -placement
  }
  return $lines
}

# Take a cell out of a clock net, joining its loads to its input net
proc remove_clock_cell {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $cell} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# Delay each early branch at its clock pin, a cell at a time, until every branch mean is
# within the tolerance (ns) of the latest one at the start. A branch is the registers
# behind a clock gate, the registers of the root, given as the input pins of the root's
# register tree, or a block, given as the clock pin it is measured at, the pin that
# takes the cell and the mean insertion delay inside it. The first estimates of the
# cells' delays are those learned on the development runs. Each round adds the longest
# cell that the branch still lacks, each cell's delay taken as the mean of its estimate
# and what the round before observed. A branch pushed past the target takes a faster
# cell at its pin instead, or loses that cell once it is the fastest. Each round is
# legalized before it is measured, because a chain of small cells scattered by
# legalization came out 0.14 ns late.
proc balance_branches {tolerance rounds {blocks {}} {root_pins {}}} {
  set estimate {sg13g2_dlygate4sd3_1 0.80 sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_1 0.09 sg13g2_buf_2 0.085
    sg13g2_buf_4 0.095}
  set faster {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
  set lines {}
  set added 0
  set target ""
  set last [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [clock_branches] by_leaf by_branch
    set means [dict create]
    set pins [dict create]
    dict for {branch arrivals} $by_branch {
      dict set means $branch [mean $arrivals]
      if {$branch ne "root"} {
        dict set pins $branch [list [$branch findITerm CLK]]
      } elseif {[llength $root_pins]} {
        dict set pins root $root_pins
      }
    }
    foreach {measured delayed inside} $blocks {
      dict set means $measured [expr {[block_pin_arrival $measured] + $inside}]
      dict set pins $measured [list $delayed]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }

    # Learn the delay of the cells added in the round before
    dict for {branch entry} $last {
      lassign $entry before master
      set observed [expr {[dict get $means $branch] - $before}]
      if {$observed > 0.02} {
        dict set estimate $master [expr {([dict get $estimate $master] + $observed) / 2}]
      }
    }
    set last [dict create]

    set added_now 0
    set faster_now 0
    dict for {branch branch_pins} $pins {
      set arrival [dict get $means $branch]
      set lack [expr {$target - $arrival}]
      if {$lack < -$tolerance} {
        foreach pin $branch_pins {
          set driver [net_driver [$pin getNet]]
          if {$driver eq "" || ![string match clock_balance_* [$driver getName]]} {
            continue
          }
          if {[dict exists $faster [[$driver getMaster] getName]]} {
            resize_cell $driver [dict get $faster [[$driver getMaster] getName]]
          } else {
            remove_clock_cell $driver
          }
          incr faster_now
        }
        continue
      }
      set cell ""
      foreach {master delay} $estimate {
        if {$delay <= $lack + $tolerance / 2} {
          set cell $master
          break
        }
      }
      if {$lack <= $tolerance || $cell eq ""} {
        continue
      }
      foreach pin $branch_pins {
        insert_clock_cell $pin $cell "clock_balance_[incr added]"
      }
      dict set last $branch [list $arrival $cell]
      incr added_now
    }
    lappend lines [format "branch round %d: target %.3f ns, means %.3f to %.3f ns, %d cells added, %d made faster" \
      $round $target [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
      $added_now $faster_now]
    if {!$added_now && !$faster_now} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  lappend lines "branch cell delays learned: $estimate"
  return $lines
}

# Branch means and spreads, for the stage report
proc branch_table {} {
  lassign [clock_branches] by_leaf by_branch
  set lines {}
  dict for {branch arrivals} $by_branch {
    set sorted [lsort -real $arrivals]
    set name [expr {$branch eq "root" ? "root" : [$branch getName]}]
    lappend lines [format "  %-48s %5d  %.3f  %.3f  %.3f" $name [llength $sorted] [lindex $sorted 0] \
      [mean $sorted] [lindex $sorted end]]
  }
  return [concat [list [format "  %-48s %5s  %5s  %5s  %5s" branch sinks min mean max]] [lsort $lines]]
}

# Clock buffers and delay cells by master
proc clock_cell_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[clock_buffer $inst] || ([string match sg13g2_dlygate* $master] &&
        [[[$inst findITerm X] getNet] getSigType] eq "CLOCK")} {
      dict incr counts $master
    }
  }
  return [lmap master [lsort [dict keys $counts]] {format "  %-24s %5d" $master [dict get $counts $master]}]
}
