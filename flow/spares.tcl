# Spare cell groups

# Cells of one group: name, master and count. Every gate input and every flop's data
# and reset input is tied within the group, 8 pins at most on a tie cell: 22 gate inputs
# and the flops' data inputs on the three tie-low cells, the first six gate inputs in
# this order and the flops' resets on the tie-high cell.
set spare_kinds {
  flop sg13g2_sdfrbpq_1 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  inv sg13g2_inv_1 2
  xor2 sg13g2_xor2_1 1
  xnor2 sg13g2_xnor2_1 1
  mux2 sg13g2_mux2_1 1
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  buf sg13g2_buf_4 1
  tielo sg13g2_tielo 3
  tiehi sg13g2_tiehi 1
  diode sg13g2_antennanp 2
}
set spare_high_gate_pins 6

# Grid of the tile's groups over its core, columns by rows
set spare_grid {4 7}
set spare_reach 150.0
set spare_margin 10.0
set spare_extra_margin 30.0

proc spare_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spare_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Spare instances, by the naming pattern spare_g<row>_<column>_<kind><n>
proc spare_insts {} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spare_g* [$inst getName]] ? $inst : [continue]}
  }
}

# Placed logic cells that a group must reach: standard cells other than spares and fill
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![string match CORE* [$master getType]] ||
        [string match spare_g* [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [spare_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Trace a clock net back through buffers, inverters and clock gates to its port
proc spare_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Grid points of one region: nx by ny cells of equal size, each group at a cell's middle
proc region_grid {x0 y0 x1 y1 nx ny} {
  set points {}
  set pitch_x [expr {($x1 - $x0) / double($nx)}]
  set pitch_y [expr {($y1 - $y0) / double($ny)}]
  for {set row 0} {$row < $ny} {incr row} {
    for {set column 0} {$column < $nx} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * $pitch_x}] [expr {$y0 + ($row + 0.5) * $pitch_y}]]
    }
  }
  return $points
}

# Fewest columns of one row of groups that reach every point of a band of this size
proc band_columns {width height} {
  set reach [expr {$::spare_reach - $::spare_margin - $height / 2.0}]
  if {$reach <= 0} {
    error "a band [format %.1f $height] um high is beyond one row of groups"
  }
  expr {max(1, int(ceil($width / (2.0 * $reach))))}
}

# Extent of the logic cells whose middles lie in a box, or the box where none does
proc cell_extent {cells x0 y0 x1 y1} {
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign [inst_centre $cell] x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Group places of the tile: a regular grid over the core
proc tile_spare_points {} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $::spare_grid nx ny
  set ::spare_regions [list [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] \
    [spare_um [$core yMax]]]]
  set rows {}
  set row 0
  foreach point [region_grid [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] \
                   [spare_um [$core yMax]] $nx $ny] {
    lappend rows [list $point [expr {$row / $nx}] [expr {$row % $nx}] core]
    incr row
  }
  return $rows
}

# Group places of the top. One row runs along each band at its middle, over the extent
# of the band's logic. Each gap of the table row gets its own groups, except the trunk
# gap, whose logic is reached from groups at the edges of both bands beside it. Each gap
# of the north pin row gets one group.
proc top_spare_points {cells} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [spare_um [$core xMin]]
  set core_x1 [spare_um [$core xMax]]
  set core_y1 [spare_um [$core yMax]]
  set table {}
  set buffers {}
  set tiles_top 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set entry [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]] \
      [$inst getName]]
    if {[string match *u_offsets.u_macro [$inst getName]] || [string match *u_cal.u_macro [$inst getName]]} {
      lappend table $entry
    } elseif {[string match *u_buffer.u_macro [$inst getName]]} {
      lappend buffers $entry
    } elseif {[[$inst getMaster] getName] eq "pt_tile"} {
      set tiles_top [expr {max($tiles_top, [lindex $entry 3])}]
    }
  }
  set table [lsort -real -index 0 $table]
  set buffers [lsort -real -index 0 $buffers]
  set halo $::sram_halo
  set row_low [tcl::mathfunc::min {*}[lmap entry $table {lindex $entry 1}]]
  set row_high [tcl::mathfunc::max {*}[lmap entry $table {lindex $entry 3}]]
  set buffer_low [tcl::mathfunc::min {*}[lmap entry $buffers {lindex $entry 1}]]
  set bands [list lower [list $core_x0 $tiles_top $core_x1 $row_low] \
    feeder [list $core_x0 $row_high $core_x1 $buffer_low]]
  set points {}
  set row 0
  set ::spare_regions {}

  # Rows along the bands
  foreach {name box} $bands {
    lassign $box x0 y0 x1 y1
    set extent [cell_extent $cells $x0 $y0 $x1 $y1]
    if {![llength $extent]} {
      error "no logic in the $name band"
    }
    lassign $extent ex0 - ex1 -
    lappend ::spare_regions [list $ex0 $y0 $ex1 $y1]
    set columns [band_columns [expr {$ex1 - $ex0}] [expr {$y1 - $y0}]]
    set column 0
    foreach point [region_grid $ex0 $y0 $ex1 $y1 $columns 1] {
      lappend points [list $point $row $column $name]
      incr column
    }
    incr row
  }

  # Gaps of the table row, the trunk gap from the band edges
  set trunk [lmap name $::trunk_gap {string map {\\ {}} $name}]
  set table [lmap entry $table {lreplace $entry 4 4 [string map {\\ {}} [lindex $entry 4]]}]
  set inset [expr {0.6 * $::spare_group_height}]
  set edge_lower [expr {$row_low - $halo - $inset}]
  set edge_upper [expr {$row_high + $halo + $inset}]
  foreach left [lrange $table 0 end-1] right [lrange $table 1 end] {
    set x0 [expr {[lindex $left 2] + $halo}]
    set x1 [expr {[lindex $right 0] - $halo}]
    if {$x1 - $x0 < 2 * $::spare_group_width} {
      continue
    }
    if {[lindex $left 4] eq [lindex $trunk 0] && [lindex $right 4] eq [lindex $trunk 1]} {
      set columns [band_columns [expr {$x1 - $x0}] [expr {$row_high - $row_low + 2 * ($halo + $inset)}]]
      lappend ::spare_regions [list $x0 $row_low $x1 $row_high]
      foreach y [list $edge_lower $edge_upper] name {trunk_lower trunk_upper} {
        set column 0
        foreach point [region_grid $x0 $y $x1 $y $columns 1] {
          lappend points [list $point $row $column $name]
          incr column
        }
        incr row
      }
      continue
    }
    set columns [band_columns [expr {$x1 - $x0}] [expr {$row_high - $row_low}]]
    lappend ::spare_regions [list $x0 $row_low $x1 $row_high]
    set column 0
    foreach point [region_grid $x0 $row_low $x1 $row_high $columns 1] {
      lappend points [list $point $row $column table_gap]
      incr column
    }
    incr row
  }

  # Gaps of the north pin row
  foreach left [lrange $buffers 0 end-1] right [lrange $buffers 1 end] {
    set x0 [expr {[lindex $left 2] + $halo}]
    set x1 [expr {[lindex $right 0] - $halo}]
    lappend points [list [list [expr {($x0 + $x1) / 2}] [expr {($buffer_low + $core_y1) / 2}]] $row 0 pin_gap]
    lappend ::spare_regions [list $x0 $buffer_low $x1 $core_y1]
    incr row
  }
  return $points
}

# Distance, x plus y, from each logic cell to the nearest group middle; the cells beyond
# the reach less the margin
proc uncovered_cells {cells centres limit {outside_limit ""}} {
  set far {}
  foreach cell $cells {
    lassign [inst_centre $cell] x y
    set cell_limit $limit
    if {$outside_limit ne "" && ![in_spare_region $x $y]} {
      set cell_limit $outside_limit
    }
    set best ""
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    if {$best eq "" || $best > $cell_limit} {
      lappend far [list $cell $x $y]
    }
  }
  return $far
}

proc in_spare_region {x y} {
  foreach box $::spare_regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Groups for logic that the grid leaves beyond reach, each at the middle of the leftover
# cells near the first of them, kept inside the core. Logic outside the grid's regions
# lies in narrow strips beside macros, where repair and legalizing moved a port register
# 28 um, so it is held to a wider margin.
proc extra_spare_points {cells points} {
  set limit [expr {$::spare_reach - $::spare_margin}]
  set outside_limit [expr {$::spare_reach - $::spare_extra_margin}]
  set core [[ord::get_db_block] getCoreArea]
  set extra {}
  set row [expr {[tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]] + 1}]
  set far [uncovered_cells $cells [lmap point $points {lindex $point 0}] $limit $outside_limit]
  while {[llength $far]} {
    lassign [lindex [lsort -real -index 2 $far] 0] - fx fy
    set xs {}
    set ys {}
    foreach entry $far {
      lassign $entry - x y
      if {abs($x - $fx) + abs($y - $fy) <= $outside_limit} {
        lappend xs $x
        lappend ys $y
      }
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set x [expr {min(max($x, [spare_um [$core xMin]] + $::spare_group_width / 2), [spare_um [$core xMax]] - $::spare_group_width / 2)}]
    set point [list [list $x $y] $row 0 extra]
    lappend extra $point
    lappend points $point
    incr row
    set far [uncovered_cells [lmap entry $far {lindex $entry 0}] [list [list $x $y]] $limit $outside_limit]
  }
  return $extra
}

# Create one group at a point. Its cells are laid out in three rows around the point,
# and detailed placement legalizes them with the rest.
proc create_spare_group {point row column clock_nets scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $point cx cy
  set prefix "spare_g${row}_$column"
  set cells [dict create]
  dict for {kind entry} $::spare_masters {
    lassign $entry master count
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${prefix}_$kind$index"]
      dict lappend cells $kind $inst
    }
  }

  # Place the cells in three rows around the point
  set all [concat {*}[dict values $cells]]
  set row_width [expr {[spare_dbu $::spare_group_width]}]
  set site_height [spare_dbu $::spare_row_height]
  set x0 [expr {[spare_dbu $cx] - $row_width / 2}]
  set y0 [expr {[spare_dbu $cy] - 3 * $site_height / 2}]
  set x $x0
  set y $y0
  foreach inst $all {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $row_width} {
      set x $x0
      incr y $site_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }

  # Tie nets, 8 pins at most on each
  set low_nets {}
  foreach tie [dict get $cells tielo] {
    set net [odb::dbNet_create $block "[$tie getName]_net"]
    [$tie findITerm L_LO] connect $net
    lappend low_nets $net
  }
  set tie [lindex [dict get $cells tiehi] 0]
  set high_net [odb::dbNet_create $block "[$tie getName]_net"]
  [$tie findITerm L_HI] connect $high_net
  set low_pins {}
  set high_pins {}
  foreach kind {nand2 nor2 and2 or2 inv xor2 xnor2 mux2 aoi21 oai21 buf} {
    foreach inst [dict get $cells $kind] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[llength $high_pins] < $::spare_high_gate_pins} {
            lappend high_pins $iterm
          } else {
            lappend low_pins $iterm
          }
        }
      }
    }
  }

  # Flops: data low, reset inactive, scan enable on the chain's enable, scan input on
  # the flop's own output until the chains are stitched, clock from the ungated root of
  # the domain of the nearest register
  foreach flop [dict get $cells flop] {
    lappend low_pins [$flop findITerm D]
    lappend high_pins [$flop findITerm RESET_B]
    [$flop findITerm SCE] connect $scan_enable
    set loop [odb::dbNet_create $block "[$flop getName]_q"]
    [$flop findITerm Q] connect $loop
    [$flop findITerm SCD] connect $loop
    [$flop findITerm CLK] connect [dict get $clock_nets $row $column]
  }
  if {[llength $low_pins] > 8 * [llength $low_nets] || [llength $high_pins] > 8} {
    error "$prefix: [llength $low_pins] low and [llength $high_pins] high pins exceed its tie cells"
  }
  set index 0
  foreach iterm $low_pins {
    $iterm connect [lindex $low_nets [expr {$index / 8}]]
    incr index
  }
  foreach iterm $high_pins {
    $iterm connect $high_net
  }

  return $all
}

# Create every group of the level after global placement
proc place_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ::spare_masters [dict create]
  set width 0
  foreach {kind master count} $::spare_kinds {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
      error "no master $master for spare $kind"
    }
    dict set ::spare_masters $kind [list $found $count]
    incr width [expr {[$found getWidth] * $count}]
  }
  set ::spare_row_height [spare_um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set ::spare_group_width [expr {ceil([spare_um $width] / 3.0) + 1.0}]
  set ::spare_group_height [expr {3 * $::spare_row_height}]

  # Group places
  set cells [logic_cells]
  if {$::level eq "pt_tile"} {
    set points [tile_spare_points]
  } else {
    set points [top_spare_points $cells]
  }
  set extra [extra_spare_points $cells $points]
  lappend points {*}$extra

  # Clock of each group's flops: the ungated root of the nearest register's clock
  set flops {}
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst [inst_centre $inst]
    }
  }
  set clock_nets [dict create]
  set domains [dict create]
  foreach point $points {
    lassign $point centre row column
    lassign $centre cx cy
    set best ""
    foreach {flop place} $flops {
      lassign $place x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $flop]
      }
    }
    set port [spare_clock_port [[[lindex $best 1] findITerm CLK] getNet]]
    if {$port eq ""} {
      error "the register nearest group $row,$column has no clock from a port"
    }
    dict set clock_nets $row $column [[$block findBTerm $port] getNet]
    dict lappend domains $port "$row,$column"
  }

  # Scan enable of the flops: that of the nearest register does, before repair buffers it
  set scan_enable [[[lindex $flops 0] findITerm SCE] getNet]

  # Create the groups
  set created 0
  foreach point $points {
    lassign $point centre row column region
    incr created [llength [create_spare_group $centre $row $column $clock_nets $scan_enable]]
  }
  # Tie the supply pins, then keep gates, ties and diodes as they are. global_connect
  # passes over dont_touch cells. The flops stay free for the tree builder.
  global_connect
  foreach inst [spare_insts] {
    if {[string match *_flop* [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    if {[string match *_tie* [$inst getName]]} {
      [$block findNet "[$inst getName]_net"] setDoNotTouch 1
    }
  }
  set report [list "spare groups: [llength $points] ([llength $extra] beyond the grid), $created cells"]
  dict for {port groups} $domains {
    lappend report "spare flops on $port: [expr {2 * [llength $groups]}]"
  }
  foreach point $points {
    lassign $point centre row column region
    lappend report [format "spare group g%d_%d  %-11s at %8.2f %8.2f um" $row $column $region {*}$centre]
  }
  return $report
}

# Groups as placed: each group's middle from its cells, and the distance from every
# logic cell to the nearest middle
proc spare_coverage {} {
  set groups [dict create]
  foreach inst [spare_insts] {
    regexp {^(spare_g\d+_\d+)_} [$inst getName] -> group
    dict lappend groups $group [inst_centre $inst]
  }
  set centres {}
  dict for {group places} $groups {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
  set worst 0
  set worst_cell ""
  set cells [logic_cells]
  foreach cell $cells {
    lassign [inst_centre $cell] x y
    set best ""
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell [$cell getName]
    }
  }
  format "spare groups placed: %d, %d cells; farthest logic cell %.1f um from a group's middle (%s) over %d cells" \
    [dict size $groups] [llength [spare_insts]] $worst $worst_cell [llength $cells]
}
