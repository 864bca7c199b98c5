#!/bin/sh
# Cell counts \
[ $# -eq 2 ] || [ $# -eq 3 ] || { echo "usage: $0 TILE_BUILD TOP_BUILD [ROUTED_TOP_ODB]" >&2; echo "cell_counts: FAIL, 2 or 3 arguments expected"; exit 2; }; \
COUNT_TILE="$1" COUNT_TOP="$2" COUNT_ROUTED_TOP="${3:-$2/6_final.odb}" exec openroad -no_init -no_splash -exit "$0"

# Standard cells of each level after synthesis, placement and routing, and of the whole
# design with the tile counted once per instance. Fill, tap and antenna diode cells,
# SRAMs and the tile instances are not counted. Spare cells and their tie cells count
# apart from the logic.
proc fail {message} {
  puts "cell_counts: FAIL, $message"
  exit 1
}

# Read the synthesized count from the synthesis report
proc synthesized {folder} {
  set path $folder/1_synth.rpt
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^cells\s+(\d+)$} $text -> cells]} {
    fail "$path gives no cell count"
  }
  return $cells
}

# Output net of a cell, or NULL where the output is connected to nothing
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Buffers, inverters and clock gates driven through their clock input by a clock port,
# traced forward net by net. A buffer or inverter whose output is connected to nothing is
# a dummy load of the tree and ends its branch.
proc traced_clock_tree {block path} {
  set pending {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend pending $net
    }
  }
  if {![llength $pending]} {
    fail "$path marks no port net as a clock"
  }
  set tree [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {!([regexp $::buffer_cells $master] && $pin eq "A") &&
          !([regexp $::clock_gate_cells $master] && $pin eq "CLK")} {
        continue
      }
      if {[dict exists $tree [$inst getName]]} {
        continue
      }
      dict set tree [$inst getName] 1
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $tree
}

# Kind of one buffer or inverter. The database marks a clock tree cell by the clock net
# that it drives, or for a dummy load by the clock net at its input, and the trace from the
# clock ports must agree.
proc buffer_kind {inst tree path} {
  set output [output_net $inst]
  if {$output ne "NULL"} {
    set marked [expr {[$output getSigType] eq "CLOCK"}]
  } else {
    set marked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set marked 1
      }
    }
    if {!$marked && ![dict exists $tree [$inst getName]]} {
      fail "[$inst getName] in $path drives nothing and is on no clock net"
    }
  }
  if {$marked && ![dict exists $tree [$inst getName]]} {
    fail "[$inst getName] in $path is marked as clock tree but is not reached from a clock port"
  } elseif {!$marked && [dict exists $tree [$inst getName]]} {
    fail "[$inst getName] in $path is reached from a clock port but is not marked as clock tree"
  }
  return [expr {$marked ? "clock_tree" : "buffers"}]
}

# Cell classes by master name
set tie_cells {^sg13g2_tie(hi|lo)$}
set register_cells {^sg13g2_(s?df|dl[hl])[a-z]*_\d+$}
set clock_gate_cells {^sg13g2_s?lgcp_\d+$}
set buffer_cells {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$}
set logic_cells {^sg13g2_(a\d+oi?|o\d+ai|n?and\d+b?|n?or\d+b?|xn?or\d+|mux\d+)_\d+$}
set kinds {logic registers buffers clock_tree ties spares}

# Buffer classes by instance name. The patterns follow the names that buffer_ports,
# scan stitching, the SRAM pin step, repair_design and repair_timing, hold repair,
# clock tree synthesis with its dummy loads, the clock scripts and synthesis give,
# in that order. A name that matches none counts as another buffer.
set buffer_classes {
  port      {^(input|output)\d+$|^scan_(in|out)_buffer_\d+$}
  sram_pin  {^sram_pin_buffer_\d+$}
  repair    {^(fanout|place|wire|max_cap|max_length|split|rebuffer)\d+$}
  hold      {^hold\d+$}
  clock     {^(clkbuf_|sram_clock_\d+$|clock_leaf_\d+$)}
  delay     {^delaybuf_}
  trim      {^clock_trim_\d+$}
  balance   {^clock_(balance|leaf_delay)_\d+$}
  dummy     {^clkload\d+$}
  synthesis {^_\d+_$}
}
set class_labels {port "port buffers" sram_pin "SRAM pin buffers" repair "repair and fanout buffers"
  hold "hold buffers" clock "clock tree buffers" delay "clock delay buffers" trim "clock trim buffers"
  balance "clock balance cells"
  dummy "clock dummy loads" synthesis "synthesized inverters" other "other buffers"}

# Class of one buffer or inverter by its name
proc buffer_class {name} {
  set name [string map {\\ {}} $name]
  foreach {class pattern} $::buffer_classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return other
}

# Count the standard cells of a database by kind, and the tile instances in it
proc counted {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no design"
  }
  set block [$chip getBlock]
  set tree [traced_clock_tree $block $path]
  set cells 0
  set tiles 0
  set by_kind [dict create]
  foreach kind $::kinds {
    dict set by_kind $kind 0
  }
  set by_master [dict create]
  set by_class [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "pt_tile"} {
      incr tiles
      continue
    } elseif {[$master isBlock] || [$master isFiller] || [string match sg13g2_antenna* $name] ||
              [string match *tap* $name] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
      continue
    }
    incr cells
    if {[string match spare_g* [$inst getName]]} {
      set kind spares
    } elseif {[regexp $::tie_cells $name]} {
      set kind ties
    } elseif {[regexp $::register_cells $name]} {
      set kind registers
    } elseif {[regexp $::clock_gate_cells $name]} {
      set output [output_net $inst]
      if {![dict exists $tree [$inst getName]] || $output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        fail "clock gate [$inst getName] in $path is not on a marked clock tree"
      }
      set kind clock_tree
    } elseif {[regexp $::buffer_cells $name]} {
      set kind [buffer_kind $inst $tree $path]
      dict incr by_class [buffer_class [$inst getName]]
    } elseif {[regexp $::logic_cells $name]} {
      set kind logic
    } else {
      fail "no kind for [$inst getName] ($name) in $path"
    }
    dict incr by_kind $kind
    if {$kind eq "clock_tree"} {
      dict incr by_master $name
    }
  }
  odb::dbDatabase_destroy $db

  # Check that the kinds add up to the count
  if {[tcl::mathop::+ {*}[dict values $by_kind]] != $cells} {
    fail "the kinds of $path do not add up to its $cells cells"
  }
  puts "cell_counts: $path, $cells cells, [dict size $tree] on the clock tree by trace"
  return [list $cells $tiles $by_kind $by_master $by_class]
}

# Count each level
set rows {}
foreach {level folder routed_path} [list pt_tile $::env(COUNT_TILE) $::env(COUNT_TILE)/6_final.odb \
                                        pt_top $::env(COUNT_TOP) $::env(COUNT_ROUTED_TOP)] {
  set synth [synthesized $folder]
  lassign [counted $folder/6_place.odb] placed tiles placed_kinds placed_masters placed_classes
  lassign [counted $routed_path] routed tiles routed_kinds routed_masters routed_classes
  lappend rows [list $level $synth $placed $routed]
  dict set counts $level [list $synth $placed $routed $tiles]
  dict set kind_counts $level placed $placed_kinds
  dict set kind_counts $level routed $routed_kinds
  dict set master_counts $level placed $placed_masters
  dict set master_counts $level routed $routed_masters
  dict set class_counts $level placed $placed_classes
  dict set class_counts $level routed $routed_classes
}
lassign [dict get $counts pt_top] top_synth top_placed top_routed instances
if {$instances == 0} {
  fail "the top holds no tile instance"
}
lassign [dict get $counts pt_tile] tile_synth tile_placed tile_routed
lappend rows [list "all ($instances tiles)" [expr {$instances * $tile_synth + $top_synth}] \
  [expr {$instances * $tile_placed + $top_placed}] [expr {$instances * $tile_routed + $top_routed}]]

puts "=================  ===========  ======  ======"
puts "Level              Synthesized  Placed  Routed"
puts "=================  ===========  ======  ======"
foreach row $rows {
  puts [format "%-17s  %11d  %6d  %6d" {*}$row]
}
puts "=================  ===========  ======  ======"

# Tabulate the placed and routed cells by kind
set labels {logic logic registers registers buffers "buffers, inverters" clock_tree "clock tree"
  ties "tie cells" spares "spare cells and ties" total total untied "total less tie cells"}
set rule "====================  ===========  ===========  ==========  ==========  ==========  =========="
puts ""
puts "Placed and routed cells by kind, all with $instances tiles"
puts ""
puts $rule
puts [format "%-20s  %11s  %11s  %10s  %10s  %10s  %10s" Kind "Tile placed" "Tile routed" "Top placed" \
  "Top routed" "All placed" "All routed"]
puts $rule
set sums [dict create]
foreach kind [concat $kinds total untied] {
  set row {}
  foreach level {pt_tile pt_top all} {
    foreach stage {placed routed} {
      if {$level eq "all"} {
        set value [expr {$instances * [dict get $sums pt_tile $stage $kind] + [dict get $sums pt_top $stage $kind]}]
      } elseif {$kind eq "total"} {
        set value [tcl::mathop::+ {*}[dict values [dict get $kind_counts $level $stage]]]
      } elseif {$kind eq "untied"} {
        set value [expr {[dict get $sums $level $stage total] - [dict get $kind_counts $level $stage ties]}]
      } else {
        set value [dict get $kind_counts $level $stage $kind]
      }
      dict set sums $level $stage $kind $value
      lappend row $value
    }
  }
  if {$kind eq "total"} {
    puts $rule
  }
  puts [format "%-20s  %11d  %11d  %10d  %10d  %10d  %10d" [dict get $labels $kind] {*}$row]
}
puts $rule

# Print one table of counts by level and stage, with a total row. Counts are a dict of
# level, stage and row name.
proc count_table {title heading counts names labels} {
  set rule "=========================  ===========  ===========  ==========  ==========  ==========  =========="
  puts ""
  puts $title
  puts ""
  puts $rule
  puts [format "%-25s  %11s  %11s  %10s  %10s  %10s  %10s" $heading "Tile placed" "Tile routed" "Top placed" \
    "Top routed" "All placed" "All routed"]
  puts $rule
  set totals [lrepeat 6 0]
  foreach name $names {
    set row {}
    foreach level {pt_tile pt_top} {
      foreach stage {placed routed} {
        set stage_counts [dict get $counts $level $stage]
        lappend row [expr {[dict exists $stage_counts $name] ? [dict get $stage_counts $name] : 0}]
      }
    }
    lassign $row tile_placed tile_routed top_placed top_routed
    lappend row [expr {$::instances * $tile_placed + $top_placed}] [expr {$::instances * $tile_routed + $top_routed}]
    set totals [lmap total $totals value $row {expr {$total + $value}}]
    set label [expr {[dict exists $labels $name] ? [dict get $labels $name] : $name}]
    puts [format "%-25s  %11d  %11d  %10d  %10d  %10d  %10d" $label {*}$row]
  }
  puts $rule
  puts [format "%-25s  %11d  %11d  %10d  %10d  %10d  %10d" total {*}$totals]
  puts $rule
  return $totals
}

# Tabulate the clock tree cells by master
set masters {}
foreach level {pt_tile pt_top} {
  foreach stage {placed routed} {
    lappend masters {*}[dict keys [dict get $master_counts $level $stage]]
  }
}
set masters [lsort -dictionary -unique $masters]
set totals [count_table "Clock tree cells by master, all with $instances tiles" Master $master_counts $masters {}]
foreach column {0 1 2 3} level {pt_tile pt_tile pt_top pt_top} stage {placed routed placed routed} {
  if {[lindex $totals $column] != [dict get $kind_counts $level $stage clock_tree]} {
    fail "the clock tree masters of $level $stage do not add up to its clock tree count"
  }
}

# Tabulate the buffers and inverters by class
set classes [concat [dict keys $buffer_classes] other]
set totals [count_table "Buffers and inverters by class, all with $instances tiles" Class $class_counts $classes \
  $class_labels]
foreach column {0 1 2 3} level {pt_tile pt_tile pt_top pt_top} stage {placed routed placed routed} {
  set buffers [dict get $kind_counts $level $stage buffers]
  set masters_counted [dict get $master_counts $level $stage]
  set tree_buffers [tcl::mathop::+ 0 {*}[dict values [dict filter $masters_counted key {sg13g2_[bid]*}]]]
  if {[lindex $totals $column] != $buffers + $tree_buffers} {
    fail "the buffer classes of $level $stage do not add up to its buffers and clock tree buffers"
  }
}
puts "routed top: $::env(COUNT_ROUTED_TOP)"

# Hold the placed total of the tiles and the top to the specification's range
set target 81000
set least [expr {round($target * 0.95)}]
set most [expr {round($target * 1.05)}]
set all_placed [expr {$instances * $tile_placed + $top_placed}]
if {$all_placed < $least || $all_placed > $most} {
  fail "$all_placed cells placed in $instances tiles and the top, outside $least to $most"
}
puts "cell_counts: PASS, $all_placed cells placed in $instances tiles and the top, within $least to $most"
