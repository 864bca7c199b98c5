#!/bin/sh
# Cell counts \
[ $# -eq 2 ] || [ $# -eq 3 ] || { echo "usage: $0 TILE_BUILD TOP_BUILD [ROUTED_TOP_ODB]" >&2; echo "cell_counts: FAIL, 2 or 3 arguments expected"; exit 2; }; \
COUNT_TILE="$1" COUNT_TOP="$2" COUNT_ROUTED_TOP="${3:-$2/6_final.odb}" exec openroad -no_init -no_splash -exit "$0"

# Standard cells of each level after synthesis, placement and routing, and of the whole
# design with the tile counted once per instance. Fill, tap and antenna diode cells,
# SRAMs and the tile instances are not counted.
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
set kinds {logic registers buffers clock_tree ties}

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
    if {[regexp $::tie_cells $name]} {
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
    } elseif {[regexp $::logic_cells $name]} {
      set kind logic
    } else {
      fail "no kind for [$inst getName] ($name) in $path"
    }
    dict incr by_kind $kind
  }
  odb::dbDatabase_destroy $db

  # Check that the kinds add up to the count
  if {[tcl::mathop::+ {*}[dict values $by_kind]] != $cells} {
    fail "the kinds of $path do not add up to its $cells cells"
  }
  puts "cell_counts: $path, $cells cells, [dict size $tree] on the clock tree by trace"
  return [list $cells $tiles $by_kind]
}

# Count each level
set rows {}
foreach {level folder routed_path} [list pt_tile $::env(COUNT_TILE) $::env(COUNT_TILE)/6_final.odb \
                                        pt_top $::env(COUNT_TOP) $::env(COUNT_ROUTED_TOP)] {
  set synth [synthesized $folder]
  lassign [counted $folder/6_place.odb] placed tiles placed_kinds
  lassign [counted $routed_path] routed tiles routed_kinds
  lappend rows [list $level $synth $placed $routed]
  dict set counts $level [list $synth $placed $routed $tiles]
  dict set kind_counts $level placed $placed_kinds
  dict set kind_counts $level routed $routed_kinds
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
  ties "tie cells" total total untied "total less tie cells"}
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
puts "routed top: $::env(COUNT_ROUTED_TOP)"
puts "cell_counts: PASS"
