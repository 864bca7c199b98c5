# Clock tree by band

# The table row splits the top's logic into the feeder band above it and the lower band
# under it, joined only through the gaps between its SRAMs. Each clock net is kept to one
# band: a buffer or clock gate whose loads lie in both gets a copy in the other band, from
# the leaves up, so that only the trunk from the clock port crosses the row.

# Lower and upper edges of the table row, and the lower band's top row, in database units
proc table_row_edges {} {
  set low ""
  set high ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_offsets.u_macro [$inst getName]] || [string match *u_cal.u_macro [$inst getName]]} {
      set box [$inst getBBox]
      set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
      set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
  }
  if {$low eq ""} {
    error "no table row found"
  }
  return [list $low $high]
}

proc clock_band {y} {
  expr {$y < [lindex $::table_row 0] ? "lower" : "upper"}
}

proc iterm_band {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [clock_band $y]
}

proc inst_band {inst} {
  lassign [$inst getLocation] x y
  return [clock_band [expr {$y + [[$inst getMaster] getHeight] / 2}]]
}

# Cells that a band may copy: clock buffers, delay cells and clock gates
proc band_copyable {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
        || [string match sg13g2_*lgcp* $master]}
}

# Location in a band nearest a point: below the table row's halo for the lower band and
# above it for the upper band, so that no copy stands in a gap of the row, where
# legalizing could move it to the other side
proc band_point {x y band height} {
  lassign $::table_row low high
  set halo [expr {round($::sram_halo * 1000)}]
  if {$band eq "lower"} {
    return [list $x [expr {min($y, $low - $halo - $height)}]]
  }
  return [list $x [expr {max($y, $high + $halo)}]]
}

# Location for a copy: midway between the driver and the middle of its loads, in their
# band, so that a chain of single loads keeps its spacing
proc band_location {inst driver iterms band} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  lassign [$driver getLocation] driver_x driver_y
  set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 4 + $driver_x / 2)}]
  set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 4 + $driver_y / 2)}]
  lassign [band_point $x $y $band [[$inst getMaster] getHeight]] x y
  return [list [expr {$x - [[$inst getMaster] getWidth] / 2}] $y]
}

# Depth of each clock net below the clock port, through clock cells
proc clock_net_depths {port} {
  set block [ord::get_db_block]
  set depths [dict create]
  set level 0
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $depths [$net getName]]} {
        continue
      }
      dict set depths [$net getName] $level
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![band_copyable $inst]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
    incr level
  }
  return $depths
}

# Copy a clock cell for some of its loads: same inputs, a net of its own
proc copy_clock_cell {driver iterms band} {
  set block [ord::get_db_block]
  set name "clock_band_[incr ::clock_band_copies]"
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set original [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
  set net_name "[$original getName]_$band"
  for {set index 2} {[$block findNet $net_name] ne "NULL"} {incr index} {
    set net_name "[$original getName]_${band}_$index"
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      [$copy findITerm $pin] connect $net
    } elseif {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      [$copy findITerm $pin] connect [$iterm getNet]
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [band_location $copy $driver $iterms $band] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return $copy
}
set clock_band_copies 0

# Keep every clock net below the port to one band and to the fanout limit, deepest nets
# first, so that the copies' inputs are sorted out one level up
proc split_clock_bands {port limit levels} {
  set ::table_row [table_row_edges]
  set block [ord::get_db_block]
  set depths [clock_net_depths $port]
  set order [lsort -integer -decreasing -index 1 [lmap {name depth} $depths {list $name $depth}]]
  set copies 0
  set moved 0
  set split {}
  foreach entry $order {
    set net [$block findNet [lindex $entry 0]]
    set driver ""
    set loads [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        dict lappend loads [iterm_band $iterm] $iterm
      }
    }
    if {$driver eq "" || ![band_copyable $driver] || ![dict size $loads]} {
      continue
    }
    if {$levels eq "leaves" && ![leaf_net $net]} {
      continue
    }

    # Loads of one band: the driver joins them
    set home [inst_band $driver]
    if {[dict size $loads] == 1} {
      set band [lindex [dict keys $loads] 0]
      if {$band ne $home} {
        lassign [$driver getLocation] x y
        $driver setLocation {*}[band_point $x $y $band [[$driver getMaster] getHeight]]
        incr moved
      }
      set home $band
    }

    # The driver keeps up to the limit of its own band's loads, copies take the rest
    set kept 0
    foreach band [list $home {*}[lsearch -all -inline -not [dict keys $loads] $home]] {
      if {![dict exists $loads $band]} {
        continue
      }
      set sorted [lsort -integer -index 1 [lmap iterm [dict get $loads $band] {list $iterm [lindex [$iterm getAvgXY] 1]}]]
      set iterms [lmap entry $sorted {lindex $entry 0}]
      set groups [expr {([llength $iterms] + $limit - 1) / $limit}]
      set size [expr {([llength $iterms] + $groups - 1) / $groups}]
      for {set first 0} {$first < [llength $iterms]} {incr first $size} {
        set group [lrange $iterms $first [expr {$first + $size - 1}]]
        if {$band eq $home && !$kept} {
          set kept 1
          continue
        }
        copy_clock_cell $driver $group $band
        incr copies
      }
    }
    if {[dict size $loads] > 1} {
      lappend split [$net getName]
    }
  }
  detailed_placement
  return [format "clock nets kept to one band: %d copies, %d drivers moved, %d nets split by band%s" \
    $copies $moved [llength $split] [expr {[llength $split] ? ": [join [lrange $split 0 19] {, }]" : ""}]]
}

# Whether a clock net drives register clock pins alone
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ([[[$iterm getInst] getMaster] isBlock] || [band_copyable [$iterm getInst]])} {
      return 0
    }
  }
  return 1
}

# Clock nets whose driver and loads are not all in one band, with the port's net first
proc clock_band_crossings {} {
  set ::table_row [table_row_edges]
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set bands [dict create]
    set driver port
    foreach iterm [$net getITerms] {
      dict incr bands [iterm_band $iterm]
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      dict incr bands [clock_band $y]
    }
    if {[dict size $bands] > 1} {
      lappend lines [format "%-48s driver %-22s %s" [$net getName] $driver $bands]
    }
  }
  return [concat [list "clock nets across the table row: [llength $lines]"] $lines]
}

# Input pins of the register tree's root and of its copies in either band, whose nets
# take the root net's name
proc band_register_root_pins {} {
  set block [ord::get_db_block]
  if {[$block findNet clk_core_regs] eq "NULL"} {
    error "the tree builder left no net clk_core_regs at the root of the register tree"
  }
  set pins {}
  foreach net [$block getNets] {
    if {[regexp {^clk_core_regs(_(upper|lower)(_\d+)?)?$} [$net getName]]} {
      lappend pins {*}[lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    }
  }
  return $pins
}

# Trunk from the clock port: one buffer in the feeder band under the pin, and one at the
# foot of the named gap of the table row for the lower band, each taking the port's loads
# of its band
proc build_clock_trunk {port gap} {
  set ::table_row [table_row_edges]
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  lassign $::table_row low high
  lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
  lassign $gap west east
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  set halo [expr {round($::sram_halo * 1000)}]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set loads [dict create]
  foreach iterm [$net getITerms] {
    dict lappend loads [iterm_band $iterm] $iterm
  }
  set places [dict create \
    upper [list $pin_x [expr {$high + $halo + 20000}]] \
    lower [list [expr {([$west_box xMax] + [$east_box xMin]) / 2}] [expr {$low - $halo - 20000}]]]
  set lines {}
  dict for {band iterms} $loads {
    set name "clock_trunk_$band"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lassign [dict get $places $band] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend lines [format "%s at %.0f %.0f um for %d loads" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $iterms]]
  }
  detailed_placement
  return "clock trunk: [join $lines {, }]"
}

# Mean slow insertion delay at the top's registers (ns)
proc mean_insertion {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means slow] * 1e9}]
}

# Bring the mean insertion at the registers up to a target (ns) by delay cells between the
# clock port and the trunk, largest first, each kept only if it leaves the mean no further
# than the tolerance past the target. The chip's tree and the port budgets are balanced
# against this figure.
proc trim_clock_insertion {port target tolerance} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
  lassign [table_row_edges] low high
  set mean [mean_insertion $port]
  set lines [list [format "clock insertion at slow: mean %.3f ns against %.3f ns" $mean $target]]
  set masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
    sg13g2_buf_16}
  set count 0
  while {$mean < $target - $tolerance && $count < 8} {
    set name "clock_trunk_delay_[incr count]"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters 0]] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $branch
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $branch
    $cell setLocation $pin_x [expr {$high + round($::sram_halo * 1000) + 10000 + 4000 * $count}]
    $cell setPlacementStatus PLACED
    detailed_placement
    refresh_clock_parasitics

    # Step down the sizes while the cell overshoots
    set kept 0
    foreach master $masters {
      $cell swapMaster [[ord::get_db] findMaster $master]
      refresh_clock_parasitics
      set trial [mean_insertion $port]
      if {$trial <= $target + $tolerance} {
        set kept 1
        break
      }
    }
    if {!$kept} {
      foreach iterm [$branch getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $branch
      refresh_clock_parasitics
      lappend lines "no delay cell fits the remaining [format %.3f [expr {$target - $mean}]] ns"
      break
    }
    set net $branch
    lappend lines [format "%s %s: mean %.3f ns" $name $master $trial]
    set mean $trial
  }
  detailed_placement
  return $lines
}

# Move each clock buffer with two or more loads to the middle of its loads, in their band
# where they share one, from the leaves up, and then spread each chain of single-load
# buffers evenly between the cell that drives it and the load at its end. The tree
# builder left branch buffers of the lower band's east end 1.9 mm from their loads, at the
# foot of a gap of the table row, and their leaves 1.2 ns late.
proc center_clock_buffers {port} {
  set ::table_row [table_row_edges]
  set block [ord::get_db_block]
  set depths [clock_net_depths $port]
  set order [lsort -integer -decreasing -index 1 [lmap {name depth} $depths {list $name $depth}]]
  set moved 0
  set longest 0
  foreach entry $order {
    set net [$block findNet [lindex $entry 0]]
    set driver [net_driver $net]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {$driver eq "" || [llength $loads] < 2 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set bands [lsort -unique [lmap iterm $loads {iterm_band $iterm}]]
    if {[llength $bands] == 1} {
      lassign [band_point $x $y [lindex $bands 0] [[$driver getMaster] getHeight]] x y
    }
    set x [expr {$x - [[$driver getMaster] getWidth] / 2}]
    lassign [$driver getLocation] old_x old_y
    set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
    if {$distance > 20000} {
      $driver setLocation $x $y
      incr moved
      set longest [expr {max($longest, $distance)}]
    }
  }

  # Chains of single-load buffers
  set chains 0
  foreach entry [lsort -integer -index 1 [lmap {name depth} $depths {list $name $depth}]] {
    set net [$block findNet [lindex $entry 0]]
    foreach head [$net getITerms] {
      set driver [net_driver $net]
      if {[$head isOutputSignal] || ([llength [$net getITerms]] == 2 && $driver ne ""
          && [string match sg13g2_buf_* [[$driver getMaster] getName]])} {
        continue
      }
      set chain {}
      set inst [$head getInst]
      while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        set next [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {[llength $next] != 1} {
          break
        }
        lappend chain $inst
        set end [lindex $next 0]
        set inst [$end getInst]
      }
      if {![llength $chain]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver ne ""} {
        lassign [$driver getLocation] start_x start_y
      } else {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found start_x start_y
      }
      lassign [$end getAvgXY] found end_x end_y
      set steps [expr {[llength $chain] + 1}]
      set index 0
      foreach buffer $chain {
        incr index
        $buffer setLocation [expr {$start_x + ($end_x - $start_x) * $index / $steps}] \
          [expr {$start_y + ($end_y - $start_y) * $index / $steps}]
      }
      incr chains
    }
  }
  detailed_placement
  return [format "clock buffers moved to the middle of their loads: %d, at most %.0f um; %d chains spread" \
    $moved [expr {$longest / 1000.0}] $chains]
}

# The top's branches besides the gated ones, for balance_branches, as top_clock_blocks
# gives them, but with each tile's delay cells in front of a buffer of its own at its
# clock pin. Left to drive the tile's pin, a small balance cell read 0.2 ns later once
# extracted than on the global routes, and made that tile the latest branch.
proc band_clock_blocks {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set blocks {}
  foreach {pin input insertion} [top_clock_blocks] {
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] ne "pt_tile"} {
      lappend blocks $pin $input $insertion
      continue
    }
    set name "tile_clock_[$inst getName]"
    set driver [$block findInst $name]
    if {$driver eq "NULL"} {
      set driver [odb::dbInst_create $block $master $name]
      set net [$pin getNet]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      $pin disconnect
      $pin connect $branch
      [$driver findITerm A] connect $net
      [$driver findITerm X] connect $branch
      lassign [$pin getAvgXY] found x y
      $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y + round($::tile_halo * 1000) + 2000}]
      $driver setPlacementStatus PLACED
    }
    lappend blocks $pin [$driver findITerm A] $insertion
  }
  return $blocks
}
