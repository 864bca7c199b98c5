# Top clock trees

source flow/backend.tcl
load_corners $out/$::env(INPUT).odb
estimate_parasitics -placement
set block [ord::get_db_block]

# Remove the buffers that stitching left with neither input nor load
set dangling 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input ne "NULL" || ($output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]]))} {
    continue
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr dangling
}
puts "$dangling dangling buffers removed"

# Take the SRAM clock pins off the core clock. The tree builder would put them on the
# tiles' macro tree, far from the capture registers at their pins, so they are hung on
# the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "pt_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match {[AB]_CLK} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "[llength $sram_clocks] SRAM clock pins taken off the clock"

# Build the trees. The tiles' clock pins form the macro tree, and the builder delays the
# register tree by the insertion delay that the tile's Liberty view gives, so that top
# and tile registers are clocked together. Liberty allows a fanout of 8 on every pin.
# The clock gates join the tiles on the macro tree. Clusters of that tree are kept to
# 100 um, because wider ones joined gates across the core and left whole gated trees
# 0.3 ns apart.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 100 -balance_levels \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets \
  -dont_use_dummy_load

# Keep each clock net to one band and to the Liberty fanout
source flow/clock_sizing.tcl
source flow/clock_bands.tcl
set_propagated_clock [all_clocks]
set gathered [list [center_clock_buffers clk_core]]
if {$clock_bands ne "none"} {
  lappend gathered [split_clock_bands clk_core 8 $clock_bands] [center_clock_buffers clk_core]
}
lappend gathered [split_wide_clock_nets 8]
if {$clock_bands eq "all"} {
  lappend gathered [build_clock_trunk clk_core $trunk_gap]
}
puts [join $gathered \n]

# Whether a clock net reaches the core clock port through buffers alone, with no clock
# gate on the way
proc ungated {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
}

# Leaf nets of the ungated register tree: driven by a tree buffer, loading register
# clock pins
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] && $sinks > 0 && [ungated $net]} {
      lappend leaves $net $driver
    }
  }
  return $leaves
}

# Clock each SRAM from its own buffer, placed at the driver of the nearest leaf net and
# fed from that driver's input, so that it stands level with the leaf buffers. Hung
# straight on a leaf net, the long wire to the macro slowed that leaf's clock edge past
# the 150 ps limit, and a buffer after a leaf buffer clocked the SRAM 0.15 ns late.
set leaves {}
foreach {net driver} [leaf_nets] {
  set parent [[$driver findITerm A] getNet]
  if {$parent ne "NULL" && [llength [$parent getITerms]] < 8} {
    lappend leaves $parent $driver
  }
}
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set sram_pins [dict create]
set sram_buffers 0
foreach iterm $sram_clocks {
  dict lappend sram_pins [$iterm getInst] $iterm
}
dict for {sram pins} $sram_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best {}
  foreach {net driver} $leaves {
    if {[llength [$net getITerms]] >= 8} {
      continue
    }
    lassign [[$driver findITerm X] getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $net $dx $dy]
    }
  }
  if {![llength $best]} {
    error "no leaf net has room for [$sram getName]"
  }
  lassign $best distance net dx dy
  set name "sram_clock_[incr sram_buffers]"
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "${name}_net"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $pins {
    $iterm connect $branch
  }
  puts [format "Clocking %s from %s through %s, %.0f um away" [$sram getName] [$net getName] $name \
    [expr {$distance / 1000.0}]]
}

# Keep the SRAMs' clock buffers to their band too
if {$clock_bands ne "none"} {
  lappend gathered [split_clock_bands clk_core 8 $clock_bands]
}

# Size the trees by level and balance their branches: the registers behind each clock
# gate, the ungated registers at the root of the register tree, each SRAM, and each
# tile, whose registers lie behind its clock pin by the mean insertion delay of its own
# tree
estimate_parasitics -placement
set tree_built [clock_arrivals clk_core]
set sizing [list [split_mixed_stages sg13g2_buf_2] [size_clock_levels sg13g2_buf_8 sg13g2_buf_2]]
lappend sizing {*}[balance_leaves 0.015 6]
lappend sizing [balance_leaf_ends 0.015]
lappend sizing {*}[balance_leaves 0.015 3]
lappend sizing {*}[repair_clock_slews 0.20 4]
lappend sizing {*}[balance_branches 0.03 12 [band_clock_blocks] [band_register_root_pins]]
puts [join $sizing \n]

# Reread the constraints on the built tree, so that the port budgets count from the
# registers' mean clock arrival at each corner
set ::clock_tree_built 1
read_constraints $func_sdc
detailed_placement
estimate_parasitics -placement
set before [corner_slacks]
puts [join $before \n]

# Repair setup, then hold at both corners. Setup is repaired to a margin of 0.3 ns
# because it reads worse on the global routes, where repair is slow.
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.08
detailed_placement
optimize_mirroring
run_clean check_placement {check_placement -verbose}
estimate_parasitics -placement
check_constraints

# Save
report_stage 8_cts
add_to_report 8_cts [concat {{} {tree as built}} $gathered $tree_built {{} {tree sizing}} $sizing {{} {before repair}} \
  $before {{} {after repair}} [corner_slacks] {{}} [clock_arrivals clk_core] [clock_arrivals clk_reg] {{}} \
  [macro_arrivals] {{}} [clock_band_crossings] {{} {clock cells}} [clock_cell_counts] {{} {branches at slow}} [branch_table]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 -scenes slow > $out/8_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 -scenes fast >> $out/8_cts_paths.rpt
puts [exec cat $out/8_cts.rpt]
write_db $out/8_cts.odb
