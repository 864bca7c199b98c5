# Clock tree sizing and balance

# The tree builder gives every stage one buffer size. Here the trunk stages take a
# middle size, and each leaf takes the size that brings its registers to the arrival
# of the rest of its branch, so that light leaves are small and heavy ones strong. The
# branches behind each clock gate are then brought to one mean arrival by delay cells
# at the gate's clock pin. All arrivals are at the slow corner, as the port budgets and
# the skew target count them.
set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Wires that the arrivals are measured on: placement estimates while the tree is built,
# global routes once the design is routed globally. On global routes the changed nets
# are routed again incrementally before each measurement; the caller opens the
# incremental session and closes it after the last change.
set clock_parasitics placement

proc refresh_clock_parasitics {} {
  if {$::clock_parasitics eq "global_routing"} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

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
  refresh_clock_parasitics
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
  refresh_clock_parasitics
  return [format "%d trunk and %d leaf buffers, %d resized to %s and %s" \
    [llength $trunks] [llength $leaves] $changed $trunk_size $leaf_size]
}

# Loads of a clock stage
proc stage_loads {inst} {
  lmap iterm [[[$inst findITerm X] getNet] getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}
  }
}

# Latest arrival (ns) at a cell's input, which the slow corner gives
proc cell_arrival {inst} {
  get_property [sta::find_pin "[$inst getName]/A"] arrival_max_rise
}

proc cell_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Thin out the tree builder's delay chains: runs of three or more of its delay buffers
# that each drive only the next. In each chain the last stage keeps its size and drives
# the branch, and the stages before it take the chain size. Stages are then taken out,
# one a chain in each round and the one that leaves the shortest hop first, while the
# chain is slower than it was and no hop grows past 200 um. At the trunk size a chain
# stage took 13.8 to 15.4 uW on the workload, 1.7 mW of the block's 101.1 mW in release
# 1.4's first build. Thinning every chain of clock buffers, the band copies included,
# left the top's branch means 1.2 ns apart, which balancing could not close, and
# thinning the delay chains alone raised the top's spread on the global routes from
# 0.349 to 0.497 ns and its mean insertion to 4.152 ns, so only the tile thins them.
proc thin_delay_chains {size tolerance} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && [string match delaybuf_* [$driver getName]] && [llength [stage_loads $driver]] == 1} {
      continue
    }
    set chain [list $inst]
    while {[llength [set loads [stage_loads [lindex $chain end]]]] == 1 &&
           [string match delaybuf_* [[lindex $loads 0] getName]]} {
      lappend chain [lindex $loads 0]
    }
    if {[llength $chain] >= 3} {
      lappend chains $chain
    }
  }

  # Chain delays before, from the first stage's input to the last stage's
  set targets {}
  foreach chain $chains {
    lappend targets [expr {[cell_arrival [lindex $chain end]] - [cell_arrival [lindex $chain 0]]}]
  }
  set stages [tcl::mathop::+ 0 {*}[lmap chain $chains {llength $chain}]]
  foreach chain $chains {
    foreach inst [lrange $chain 0 end-1] {
      resize_cell $inst $size
    }
  }
  refresh_clock_parasitics

  # Take stages out while a chain is slower than its target
  set removed 0
  for {set round 0} {$round < 20} {incr round} {
    set changed 0
    set next {}
    set next_targets {}
    foreach chain $chains target $targets {
      set head [lindex $chain 0]
      set upstream [net_driver [[$head findITerm A] getNet]]
      set delay [expr {[cell_arrival [lindex $chain end]] - [cell_arrival $head]}]
      if {[llength $chain] > 1 && $delay > $target + $tolerance} {
        set best ""
        for {set index 0} {$index < [llength $chain] - 1} {incr index} {
          set before [expr {$index == 0 ? $upstream : [lindex $chain [expr {$index - 1}]]}]
          if {$before eq ""} {
            continue
          }
          set hop [cell_distance $before [lindex $chain [expr {$index + 1}]]]
          if {$hop <= 200000 && ($best eq "" || $hop < [lindex $best 0])} {
            set best [list $hop $index]
          }
        }
        if {$best ne ""} {
          set index [lindex $best 1]
          if {$index == 0} {
            set target [expr {$target - ([cell_arrival [lindex $chain 1]] - [cell_arrival $head])}]
          }
          remove_clock_cell [lindex $chain $index]
          set chain [lreplace $chain $index $index]
          incr removed
          incr changed
        }
      }
      lappend next $chain
      lappend next_targets $target
    }
    set chains $next
    set targets $next_targets
    if {!$changed} {
      break
    }
    refresh_clock_parasitics
  }
  return [format "delay chains: %d of %d stages, %d stages taken out, the rest but each last made %s" \
    [llength $chains] $stages $removed $size]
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
    refresh_clock_parasitics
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
# small buffer in front of it, named with the prefix and a number
proc balance_leaf_ends {tolerance {prefix clock_leaf_delay}} {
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
        insert_clock_cell [$leaf findITerm A] sg13g2_buf_1 "${prefix}_[incr delayed]"
      }
    }
  }
  dict for {name driver} $stronger {
    resize_cell $driver sg13g2_buf_16
  }
  detailed_placement
  refresh_clock_parasitics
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
    refresh_clock_parasitics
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
# legalization came out 0.14 ns late. New cells are named with the prefix and a number;
# cells named clock_balance_* may be made faster or taken out.
proc balance_branches {tolerance rounds {blocks {}} {root_pins {}} {prefix clock_balance}} {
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
        insert_clock_cell $pin $cell "${prefix}_[incr added]"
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
    refresh_clock_parasitics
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

# Split every clock net that drives more than the limit: its loads are taken in order of
# place, west to east, in as few groups as the limit allows, and each group gets a
# buffer of the net's own buffer size at its centre. The tree builder left the root of
# one gated tree driving 16 branches where it dropped a middle level.
proc split_wide_clock_nets {limit} {
  set block [ord::get_db_block]
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      set master sg13g2_buf_8
    }
    set placed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend placed [list $iterm $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set groups [expr {([llength $placed] + $limit - 1) / $limit}]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set name "clock_split_[incr ::clock_splits]"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $buffer setLocation [expr {int([mean [lmap entry $group {lindex $entry 1}]])}] \
        [expr {int([mean [lmap entry $group {lindex $entry 2}]])}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
    }
    lappend split "[$net getName] ([llength $loads] loads, $groups groups)"
  }
  detailed_placement
  refresh_clock_parasitics
  return "clock nets over a fanout of $limit split: [llength $split] [join $split {, }]"
}
set clock_splits 0

# Mean clock insertion delay of the tile's registers at one corner, as the tile's view
# session wrote it
proc tile_mean_insertion {corner} {
  set path [file join $::tile_views pt_tile_$corner.insertion]
  set file [open $path]
  set value [string trim [read $file]]
  close $file
  if {![string is double -strict $value]} {
    error "$path holds no insertion delay"
  }
  return $value
}

# The top's branches besides the gated ones, for balance_branches: each tile, measured
# at its clock pin with the mean insertion delay inside it, and each SRAM, measured at
# its clock pin and delayed in front of its own clock buffer. Left out, the SRAMs came
# 0.29 ns ahead of the registers' mean once the leaves were sized.
proc top_clock_blocks {} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pt_tile"} {
      set pin [$inst findITerm clk_core]
      lappend blocks $pin $pin [tile_mean_insertion slow]
    } elseif {[string match sram_clock_* [$inst getName]]} {
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend blocks $iterm [$inst findITerm A] 0.0
          break
        }
      }
    }
  }
  return $blocks
}

# Input pins of the root of the register tree
proc register_root_pins {} {
  set regs_net [[ord::get_db_block] findNet clk_core_regs]
  if {$regs_net eq "NULL"} {
    error "the tree builder left no net clk_core_regs at the root of the register tree"
  }
  return [lmap iterm [$regs_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

# Clock arrival at the macro clock pins, with the mean insertion delay of each tile's
# registers added, against the top registers' mean
proc macro_arrivals {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set lines {}
  foreach corner {slow fast} {
    set mean [expr {[dict get $means $corner] * 1e9}]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ne "clk_core" && ![string match {[AB]_CLK} $pin_name]} {
          continue
        }
        set pin [sta::find_pin "[$inst getName]/$pin_name"]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk_core $corner]} {
          continue
        }
        set arrival [expr {[dict get $times clk_core $corner] * 1e9}]
        set inside [expr {[$master getName] eq "pt_tile" ? [tile_mean_insertion $corner] : 0.0}]
        lappend lines [format "%-5s %-46s pin %.3f ns  inside %.3f ns  total %.3f ns  against mean %+.3f ns" \
          $corner "[$inst getName]/$pin_name" $arrival $inside [expr {$arrival + $inside}] \
          [expr {$arrival + $inside - $mean}]]
      }
    }
  }
  return $lines
}
