# Top outline, macro plan and pins

# Snap a length up to whole sites or rows
proc sites {length} {
  return [expr {ceil($length / 0.48 - 1e-6) * 0.48}]
}
proc rows {length} {
  return [expr {ceil($length / 3.78 - 1e-6) * 3.78}]
}

# Sizes of a master in um
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# Ports of one north pin group
proc group_ports {group} {
  set ports {}
  foreach pattern [dict get $::north_pin_groups $group] {
    lappend ports {*}[get_ports $pattern]
  }
  return $ports
}

# Width of a north pin gap: its pins at the pin spacing, and the margins at both ends
proc north_pin_gap {group} {
  return [sites [expr {[llength [group_ports $group]] * $::pin_tracks * 0.48 + 2 * $::pin_gap_margin}]]
}

# Core width and height for a cell area. The core area follows from the utilization outside
# the tile row, and the width from the die's aspect ratio. The tile row and the north row of
# alignment buffers with their pin gaps must fit in that width.
proc core_size {cell_area} {
  global sram_2p sram_1p
  lassign [master_size $sram_2p] buffer_width buffer_height
  lassign [master_size $sram_1p] table_width table_height
  lassign [master_size pt_tile] tile_width tile_height
  set sram_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "pt_tile"} {
      set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  set row_width [expr {4 * $tile_width + 3 * $::tile_channel}]
  set row_area [expr {$row_width * ($tile_height + $::tile_halo)}]
  set area [expr {($cell_area + $sram_area) / $::core_utilization + $row_area}]

  # Solve (width + 2 margins) = aspect x (area / width + 2 margins) for the width
  set offset [expr {2 * $::core_margin_x - $::die_aspect * 2 * $::core_margin_y}]
  set width [sites [expr {(-$offset + sqrt($offset * $offset + 4 * $::die_aspect * $area)) / 2}]]
  set north_row [expr {$::west_end + 3 * [sites $buffer_width] + [north_pin_gap west] + [north_pin_gap east] \
    + $::east_end}]
  set least_width [sites [expr {max($row_width + 2 * $::tile_halo, $north_row)}]]
  if {$width < $least_width} {
    puts [format "Width %.2f um at the aspect ratio is below the %.2f um that the macro rows need" $width $least_width]
    set width $least_width
  }
  set height [rows [expr {$area / $width}]]
  set least [rows [expr {$tile_height + $::tile_halo + 100.0 + [rows $table_height] + $::feeder_band + [rows $buffer_height]}]]
  puts [format "Cells %.0f um2 and SRAMs %.0f um2 outside a tile row of %.0f x %.0f um, core area %.0f um2" \
    $cell_area $sram_area $row_width $tile_height $area]
  return [list $width [expr {max($height, $least)}]]
}

# Lower left corners and orientations of the macros in um: instance, x, y, orientation
proc macro_plan {} {
  global sram_2p sram_1p
  set core [[ord::get_db_block] getCoreArea]
  set x0 [expr {[$core xMin] / 1000.0}]
  set y0 [expr {[$core yMin] / 1000.0}]
  set x1 [expr {[$core xMax] / 1000.0}]
  set y1 [expr {[$core yMax] / 1000.0}]
  lassign [master_size $sram_2p] buffer_width buffer_height
  lassign [master_size $sram_1p] table_width table_height
  lassign [master_size pt_tile] tile_width tile_height

  # Alignment buffers flush with the north edge, pins facing south, with the west and east
  # north pin groups between them
  set plan {}
  set buffer_y [expr {$y1 - [rows $buffer_height]}]
  set table_y [expr {$buffer_y - $::feeder_band - [rows $table_height]}]
  set buffer_x [expr {$x0 + $::west_end}]
  set gaps [list [north_pin_gap west] [north_pin_gap east] 0.0]
  set table_width [sites $table_width]
  set cal_x [expr {$x1 - $table_width}]
  foreach layer {0 1 2} {
    lappend plan [list "gen_feeder\[$layer\].u_feeder.u_buffer.u_macro" $buffer_x $buffer_y R0]

    # Offset table under its buffer, pins facing north into the feeder logic. The outer
    # table stands a gap west of the calibration table, which takes the east tiles' nets
    # between the bands.
    set table_x $buffer_x
    if {$layer == 2} {
      set table_x [sites [expr {$cal_x - $table_width - $::outer_table_gap}]]
    }
    lappend plan [list "gen_feeder\[$layer\].u_feeder.u_offsets.u_macro" $table_x $table_y MX]
    set buffer_x [expr {$buffer_x + [sites $buffer_width] + [lindex $gaps $layer]}]
  }

  # Calibration table at the east end of the table row, pins facing south into the output
  # stage
  lappend plan [list u_output.u_cal.u_macro $cal_x $table_y R0]

  # Tiles in a row along the south edge, pins facing north
  set row_width [expr {4 * [sites $tile_width] + 3 * $::tile_channel}]
  set x [expr {$x0 + [sites [expr {($x1 - $x0 - $row_width) / 2}]]}]
  foreach tile {0 1 2 3} {
    lappend plan [list u_tile$tile [expr {$x + $tile * ([sites $tile_width] + $::tile_channel)}] $y0 R0]
  }
  return $plan
}

# Pin order along each edge, as the pin list gives it: edge and port name on each line
proc pin_order {} {
  set order [dict create]
  set file [open $::pin_list]
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line edge name
    dict lappend order $edge $name
  }
  close $file
  return $order
}

# Place pins in their order from low to high, evenly spaced on whole tracks of the layer
# between two positions along the edge
proc place_pin_row {names edge low high} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set vertical [expr {$edge in {west east}}]
  set track [expr {$vertical ? 0.42 : 0.48}]
  set layer [expr {$vertical ? "Metal3" : $::pin_layer}]
  set size [expr {$vertical ? {0.72 0.2} : {0.2 0.72}}]
  set pitch [expr {floor(($high - $low) / max($count - 1, 1) / $track) * $track}]
  if {$pitch < $::pin_tracks * $track - 1e-6} {
    error [format "%d pins on the %s edge need more than %.2f um" $count $edge [expr {$high - $low}]]
  }
  set start [expr {ceil((($low + $high) / 2 - $pitch * ($count - 1) / 2) / $track) * $track}]
  foreach name $names {
    switch $edge {
      north {set location [list $start [expr {[$die yMax] / 1000.0}]]}
      west {set location [list [expr {[$die xMin] / 1000.0}] $start]}
      east {set location [list [expr {[$die xMax] / 1000.0}] $start]}
      default {error "no pins are planned on the $edge edge"}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

# Pins: segments on the west edge beside the feeder logic, tracks on the east edge beside
# the output stage, and the rest on the north edge in the gaps between the buffers. The
# order on every edge is the pin list's.
proc place_level_pins {} {
  set plan [macro_plan]
  lassign [master_size $::sram_1p] table_width table_height
  lassign [master_size $::sram_2p] buffer_width buffer_height
  lassign [master_size pt_tile] tile_width tile_height
  set buffer_y [lindex [lindex $plan 0] 2]
  set table_y [lindex [lindex $plan 1] 2]
  set order [pin_order]
  set listed [concat {*}[dict values $order]]
  set ports [lmap port [get_ports *] {get_full_name $port}]
  foreach port $ports {
    if {$port ni $listed} {
      error "port $port is not in $::pin_list"
    }
  }
  foreach name $listed {
    if {$name ni $ports} {
      error "$name of $::pin_list is not a port"
    }
  }

  # Segments beside the feeder band, tracks beside the lower band
  set feeder_low [expr {$table_y + $table_height + $::sram_halo}]
  set feeder_high [expr {$buffer_y - $::sram_halo}]
  place_pin_row [dict get $order west] west $feeder_low $feeder_high
  set output_low [expr {[lindex [lindex $plan end] 2] + $tile_height + $::tile_halo}]
  set output_high [expr {$table_y - $::sram_halo}]
  place_pin_row [dict get $order east] east $output_low $output_high

  # North groups in the gaps east of the inner and middle buffers. The west group must come
  # first in the order.
  set north [dict get $order north]
  set west_names [lmap port [group_ports west] {get_full_name $port}]
  set count [llength $west_names]
  foreach name [lrange $north 0 [expr {$count - 1}]] {
    if {$name ni $west_names} {
      error "north pin $name stands among the west group in $::pin_list"
    }
  }
  foreach {group names} [list west [lrange $north 0 [expr {$count - 1}]] east [lrange $north $count end]] \
    layer {0 2} {
    set low [expr {[lindex [lindex $plan $layer] 1] + [sites $buffer_width] + $::pin_gap_margin}]
    place_pin_row $names north $low [expr {$low + [north_pin_gap $group] - 2 * $::pin_gap_margin}]
  }
}
