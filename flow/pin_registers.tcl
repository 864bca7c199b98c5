# Port registers at the pins

# Follow a port's net through buffers and inverters to the flops that capture it or the
# flop that drives it
proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$input && [$iterm isOutputSignal]} {
        continue
      }
      if {!$input && ![$iterm isOutputSignal]} {
        continue
      }
      if {[string match sg13g2_sdf* $master] && $pin eq ($input ? "D" : "Q")} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set next [$inst findITerm [expr {$input ? "X" : "A"}]]
        if {$input && [$inst findITerm X] eq "NULL"} {
          set next [$inst findITerm Y]
        }
        if {[$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $found
}

# Fix the registers of the named ports in the rows nearest their pins, at most three to a
# row beside the core edge that the pin is on. A gap in front of each register leaves room
# for the port buffer.
proc pin_port_registers {patterns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set gap 4800
  set per_row 3

  # Collect each register once, with the height of its pin and the side it is on
  set registers [dict create]
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      set box [$bterm getBBox]
      set side [expr {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax] ? "west" : "east"}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach inst [port_registers $bterm] {
        if {![dict exists $registers $inst]} {
          dict set registers $inst [list $y $side [$bterm getName]]
        }
      }
    }
  }

  # Rows that reach each core edge
  set rows {west {} east {}}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= [$core xMin]} {
      dict lappend rows west [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
    if {[$box xMax] >= [$core xMax]} {
      dict lappend rows east [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }

  # Fill the nearest row that has room, in order of pin height
  set used [dict create]
  set placed {}
  set sorted [lsort -integer -index 1 [lmap {inst info} $registers {list $inst [lindex $info 0]}]]
  foreach entry $sorted {
    lassign $entry inst y
    lassign [dict get $registers $inst] y side port
    set master [$inst getMaster]
    set best {}
    foreach row [dict get $rows $side] {
      lassign $row row_y row_x0 row_x1 orient
      set key "$side,$row_y"
      set count [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
      if {$count >= $per_row} {
        continue
      }
      set distance [expr {abs($row_y + [$master getHeight] / 2 - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $row_y $row_x0 $row_x1 $count $orient]
      }
    }
    if {![llength $best]} {
      error "no row beside the $side edge has room for [$inst getName]"
    }
    lassign $best distance row_y row_x0 row_x1 count orient
    set step [expr {$gap + [$master getWidth]}]
    if {$side eq "west"} {
      set x [expr {$row_x0 + $gap + $count * $step}]
    } else {
      set x [expr {$row_x1 - ($count + 1) * $step}]
    }
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict set used "$side,$row_y" [expr {$count + 1}]
    lappend placed $inst
    puts [format "Holding %-50s at %8.2f %8.2f for %s" [$inst getName] [expr {$x / 1000.0}] \
      [expr {$row_y / 1000.0}] $port]
  }
  puts "[llength $placed] port registers held beside their pins"
  return $placed
}

# SRAM pin cells. Each SRAM input that logic drives gets a buffer of its own at the pin,
# and each output's capture register is placed at its pin, so that no macro pin sees a
# long wire. Tied inputs are left as they are. Cells are fixed at their pins through
# global placement and legalized after it.
proc pin_sram_cells {halo} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer_master [$db findMaster sg13g2_buf_2]
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set halo [expr {round($halo * 1000)}]
  set held {}
  set buffers 0
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [string match {[AB]_CLK} $pin]} {
        continue
      }

      # Place beside the edge that the pin is on, outside the halo
      lassign [$iterm getAvgXY] found x y
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        set target_y [expr {[$box yMax] + $halo}]
      } else {
        set target_y [expr {[$box yMin] - $halo - $row_height}]
      }

      if {[$iterm isOutputSignal]} {
        # The capture register of an output
        set loads {}
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            lappend loads $load
          }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" || [llength [$net getBTerms]]} {
          continue
        }
        set cell [[lindex $loads 0] getInst]
        incr registers
      } else {
        # A buffer for an input that logic drives
        set driver ""
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            set driver [[[$load getInst] getMaster] getName]
          }
        }
        if {[string match sg13g2_tie* $driver]} {
          continue
        }
        set cell [odb::dbInst_create $block $buffer_master "sram_pin_buffer_[incr buffers]"]
        set branch [odb::dbNet_create $block "sram_pin_net_$buffers"]
        $iterm disconnect
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $branch
        $iterm connect $branch
      }
      set width [[$cell getMaster] getWidth]
      $cell setLocation [expr {$x - $width / 2}] $target_y
      $cell setPlacementStatus FIRM
      lappend held $cell
    }
  }
  puts "SRAM pins: $buffers input buffers and $registers capture registers held at their pins"
  if {[info exists ::output_stage_cells]} {
    lappend held {*}[pin_output_stage $::output_stage_cells]
  }
  return $held
}

# Output stage band. A first global placement gives the output stage's own cells their
# places. Their heights, outliers aside, are then scaled into the lower band between the
# table row and the tiles, where the calibration table's pins and the track pins face
# them, and the cells are held there through the final global placement, so that the
# output stage's multiplexers and clock branches stay in one band.
proc pin_output_stage {pattern} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin 5000
  set south [$core yMin]
  set north [$core yMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match *u_offsets.u_macro [$inst getName]]} {
      set north [expr {min($north, [$box yMin] - [[$inst getHalo] yMin] - $margin)}]
    } elseif {[[$inst getMaster] getName] eq "pt_tile"} {
      set south [expr {max($south, [$box yMax] + [[$inst getHalo] yMax] + $margin)}]
    }
  }

  # Places from a first placement
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]
        && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      lappend cells $inst
    }
  }
  global_placement -timing_driven -routability_driven -density $::place_density

  # Scale the heights into the band, on whole rows
  set ys [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 1}]]
  set count [llength $cells]
  set y0 [lindex $ys [expr {$count / 50}]]
  set y1 [lindex $ys [expr {$count - 1 - $count / 50}]]
  set row_height 3780
  set moved 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set scaled [expr {$south + double(min(max($y, $y0), $y1) - $y0) / max($y1 - $y0, 1) * ($north - $south - $row_height)}]
    set row [expr {round(($scaled - [$core yMin]) / $row_height)}]
    $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus FIRM
    if {$y > $north} {
      incr moved
    }
  }
  puts [format "Output stage: %d cells held in the lower band, %.0f to %.0f um, scaled from %.0f to %.0f um, %d from above it" \
    $count [expr {$south / 1000.0}] [expr {$north / 1000.0}] [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}] $moved]
  return $cells
}
