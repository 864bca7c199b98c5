#!/bin/sh
# Spare cell groups \
[ $# -eq 1 ] || { echo "usage: $0 ODB" >&2; echo "spare_check: FAIL, 1 argument expected"; exit 2; }; \
SPARE_ODB="$1" exec openroad -no_init -no_splash -exit "$0"

# Set the limits and the make-up of a group
set reach 150.0
set tie_limit 8
set kinds {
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

set faults 0
proc fault {message} {
  puts "spare_check: FAIL, $message"
  incr ::faults
}
proc stop {message} {
  puts "spare_check: FAIL, $message"
  exit 1
}

# Read the database
set odb $::env(SPARE_ODB)
if {![file readable $odb]} {
  stop "cannot read $odb"
}
puts "spare_check: reading $odb"
if {[catch {read_db $odb} message]} {
  stop "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb holds no design"
}
set units [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Follow a net back through cells whose master matches a pattern to an input port.
# Returns the port, or an empty port and what stopped the trace.
proc trace_back {net pattern} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] ""]
      }
    }
    set inst [driver $net]
    if {$inst eq ""} {
      return [list "" "undriven net [$net getName]"]
    }
    set master [[$inst getMaster] getName]
    if {![regexp $pattern $master]} {
      return [list "" "[$inst getName] ($master)"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" "an open input"]
}

# The tie cell of a group that drives a pin, or what drives it instead
proc tie_of {iterm group} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "no net"
  }
  set inst [driver $net]
  if {$inst eq ""} {
    return "net [$net getName], driven by no cell"
  }
  set master [[$inst getMaster] getName]
  if {![string match ${group}_tie* [$inst getName]] || ![regexp {^sg13g2_tie(lo|hi)$} $master]} {
    return "net [$net getName] from [$inst getName] ($master)"
  }
  return $master
}

# Sort the spares by group and kind
set masters [dict create]
set counts [dict create]
foreach {kind master count} $kinds {
  dict set masters $kind $master
  dict set counts $kind $count
}
set pattern "^(spare_g\\d+_\\d+)_([join [dict keys $masters] |])\\d+$"
set groups [dict create]
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_g* $name]} {
    continue
  }
  incr spares
  if {![regexp $pattern $name -> group kind]} {
    fault "$name does not follow the spare naming pattern"
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $masters $kind]} {
    fault "$name is a [[$inst getMaster] getName], not a [dict get $masters $kind]"
  }
  if {![$inst isPlaced]} {
    fault "$name is not placed"
  }
  dict lappend groups $group [list $kind $inst]
}
if {![dict size $groups]} {
  stop "$odb holds no spare group"
}

# Check each group's make-up
set counted 0
set diodes 0
dict for {group members} $groups {
  dict for {kind count} $counts {
    set found [llength [lsearch -all -exact -index 0 $members $kind]]
    if {$found != $count} {
      fault "$group holds $found $kind cells, not $count"
    }
    if {$kind eq "diode"} {
      incr diodes $found
    } else {
      incr counted $found
    }
  }
}
puts "spare_check: [dict size $groups] groups, $spares spare cells ($counted counted, $diodes diodes)"

# Find gaps in the rows and columns of groups
set grid [dict create]
foreach group [dict keys $groups] {
  regexp {^spare_g(\d+)_(\d+)$} $group -> row column
  dict lappend grid [scan $row %d] [scan $column %d]
}
for {set row 0} {$row <= [tcl::mathfunc::max {*}[dict keys $grid]]} {incr row} {
  set columns [expr {[dict exists $grid $row] ? [dict get $grid $row] : {}}]
  for {set column 0} {$column <= [tcl::mathfunc::max 0 {*}$columns]} {incr column} {
    if {$column ni $columns} {
      fault "group spare_g${row}_$column is missing"
    }
  }
}

# Find the group centres
set centres {}
dict for {group members} $groups {
  set xs {}
  set ys {}
  foreach member $members {
    lassign [centre [lindex $member 1]] x y
    lappend xs $x
    lappend ys $y
  }
  lappend centres $group [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Measure every logic cell to its nearest group
set worst -1
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![string match CORE* [$master getType]] ||
      [$master getType] eq "CORE_ANTENNACELL" || [string match spare_g* [$inst getName]] || ![$inst isPlaced]} {
    continue
  }
  incr cells
  lassign [centre $inst] x y
  set best ""
  foreach {group cx cy} $centres {
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $group
    }
  }
  if {$best > $worst} {
    set worst $best
    set farthest [list [$inst getName] $nearest]
  }
}
if {$cells == 0} {
  stop "$odb holds no placed logic cell"
}
puts [format "spare_check: farthest of %d logic cells %s at %.1f um from %s" $cells [lindex $farthest 0] $worst \
  [lindex $farthest 1]]
if {$worst > $reach} {
  fault [format "%s is %.1f um from the nearest group, over %.0f um" [lindex $farthest 0] $worst $reach]
}

# Count the loads of each tie net
set ties 0
dict for {group members} $groups {
  foreach member $members {
    lassign $member kind inst
    if {![string match tie* $kind]} {
      continue
    }
    incr ties
    set net [[$inst findITerm [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]] getNet]
    if {$net eq "NULL"} {
      fault "[$inst getName] drives no net"
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads > $tie_limit} {
      fault "tie net [$net getName] has $loads loads, over $tie_limit"
    }
  }
}
puts "spare_check: $ties tie nets counted against $tie_limit loads"

# Check the gate inputs and the flop pins
set flops {}
set clocks [dict create]
dict for {group members} $groups {
  foreach member $members {
    lassign $member kind inst
    if {$kind eq "flop"} {
      lappend flops $inst
      foreach {pin tie} {D sg13g2_tielo RESET_B sg13g2_tiehi} {
        set found [tie_of [$inst findITerm $pin] $group]
        if {$found ne $tie} {
          fault "[$inst getName]/$pin is not on a $tie of $group: $found"
        }
      }
      lassign [trace_back [[$inst findITerm SCE] getNet] {^sg13g2_(buf|dlygate)}] port stopped
      if {$port ne "scan_en"} {
        fault "[$inst getName]/SCE does not come from scan_en through buffers: [expr {$port eq "" ? $stopped : $port}]"
      }

      # Delay cells balance the top's clock branches, so they pass as clock buffers
      lassign [trace_back [[$inst findITerm CLK] getNet] {^sg13g2_(buf|inv|dlygate)}] port stopped
      if {$port ni {clk_core clk_reg}} {
        fault "[$inst getName]/CLK does not come from clk_core or clk_reg through the clock tree:\
          [expr {$port eq "" ? $stopped : $port}]"
      }
      dict lappend clocks $port $inst
    } elseif {$kind ni {tielo tiehi diode}} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set found [tie_of $iterm $group]
        if {![string match sg13g2_tie* $found]} {
          fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a tie cell of $group: $found"
        }
      }
    }
  }
}
dict for {port members} $clocks {
  puts "spare_check: spare flops on [expr {$port eq "" ? "no clock port" : $port}]: [llength $members]"
}

# Chain elements that a net feeds, through buffers and hold delay cells
proc chain_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match {scan_in\[*} $pin]) ||
        ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
      lappend loads [list pin $iterm]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend loads {*}[chain_loads [[$inst findITerm X] getNet]]
    }
  }
  return $loads
}

# Walk each chain from its input port
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  fault "the level has no scan_in port"
}
set chain_of [dict create]
set walked [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    fault "scan_in\[$chain\] has no net"
    continue
  }
  set length 0
  set passes {}
  set closed 0
  while {$net ne "NULL"} {
    if {[dict exists $walked $net]} {
      fault "chain $chain comes back to net [$net getName]"
      break
    }
    dict set walked $net $chain
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      fault "chain $chain: net [$net getName] feeds [llength $loads] chain elements"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        fault "chain $chain ends on [$load getName]"
      }
      set closed 1
      break
    }
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    set output [$inst findITerm Q]
    if {$pin eq "SCD"} {
      incr length
      dict set chain_of $inst $chain
    } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend passes "[$inst getName]/$index"
      set output [$inst findITerm "scan_out\[$index\]"]
    }
    set net [$output getNet]
  }
  if {$net eq "NULL"} {
    fault "chain $chain stops at [$inst getName]/[[$output getMTerm] getName]"
  }
  set spare_flops [llength [lmap flop $flops {
    expr {[dict exists $chain_of $flop] && [dict get $chain_of $flop] == $chain ? 1 : [continue]}
  }]]
  puts "spare_check: chain $chain [expr {$closed ? "reaches scan_out\[$chain\]" : "is open"}],\
    $length flops, $spare_flops spare[expr {[llength $passes] ? ", through [join $passes {, }]" : ""}]"
}
foreach flop $flops {
  if {![dict exists $chain_of $flop]} {
    fault "[$flop getName] is in no scan chain"
  }
}

# Judge
if {$faults} {
  puts "spare_check: FAIL, $faults [expr {$faults == 1 ? "fault" : "faults"}] in the spare groups of $odb"
  exit 1
}
puts [format "spare_check: PASS, %d groups, %d spare cells, farthest logic cell %.1f um" [dict size $groups] \
  $spares $worst]
exit 0
