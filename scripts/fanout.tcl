#!/bin/sh
# Net fanout \
[ $# -eq 1 ] || { echo "usage: $0 ODB" >&2; echo "fanout: FAIL, 1 argument expected"; exit 2; }; \
FANOUT_ODB="$1" exec openroad -no_init -no_splash -exit "$0"

proc fail {message} {
  puts "fanout: FAIL, $message"
  exit 1
}

# Check the inputs
set root [file dirname [file dirname [file normalize [info script]]]]
set odb $::env(FANOUT_ODB)
if {![file readable $odb]} {
  fail "cannot read $odb"
}
if {[catch {source $root/flow/kit.tcl} message]} {
  fail "flow/kit.tcl: $message"
}

# Read the database with the kit's cells at the slow corner
if {![file readable $slow_lib] || [catch {read_liberty $slow_lib} message]} {
  fail "cannot load $slow_lib"
}
puts "fanout: reading $odb"
if {[catch {read_db $odb} message]} {
  fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no design"
}

# Read the views of the SRAMs that the design holds. The tile's abstract Liberty gives
# its pins no fanout load, so OpenSTA would count them as none. It is left unread, and
# each tile pin then counts as one load.
set srams [lsort -unique [lmap inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  expr {[string match RM_IHPSG13_* $name] ? $name : [continue]}
}]]
foreach sram $srams {
  set lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  if {![file readable $lib] || [catch {read_liberty $lib} message]} {
    fail "cannot load $lib"
  }
}

# Refuse a cell without a Liberty view, since its outputs would have no limit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "pt_tile" || [$master isFiller]} {
    continue
  }
  if {[get_lib_cells -quiet */[$master getName]] eq ""} {
    fail "no Liberty view of [$master getName] ([$inst getName])"
  }
}

# Load pins of the net on a driver, top-level ports left out as OpenSTA leaves them.
# A spare gate's output has no net and no load.
proc load_pins {driver} {
  set iterm [sta::sta_to_db_pin $driver]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    return {}
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Print a violator with its loads counted by cell
proc report_violator {driver fanout limit} {
  set cells [dict create]
  foreach pin [load_pins $driver] {
    dict incr cells [get_property [get_cells -of_objects $pin] ref_name]
  }
  set kinds [lmap {cell count} [lsort -stride 2 -index 1 -integer -decreasing $cells] {string cat "$count $cell"}]
  puts [format "  %-40s %3s loads, limit %s: %s" [get_full_name $driver] $fanout $limit [join $kinds {, }]]
}

# Run OpenSTA's check of the Liberty max_fanout. Its count adds the fanout_load of
# every load pin, antenna diodes included.
with_output_to_variable report {
  report_check_types -max_fanout -violators
}
set expected [sta::max_fanout_violation_count]
set violators {}
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max fanout" || [string match Pin* $line] || [regexp {^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+\s+)?\(VIOLATED\)$} $line -> name limit fanout]} {
    fail "unreadable line in the fanout report: $line"
  }
  lappend violators [list $name $fanout $limit]
}
if {[llength $violators] != $expected} {
  fail "the fanout report lists [llength $violators] violators, OpenSTA counts $expected"
}
puts "fanout: OpenSTA finds $expected drivers over their Liberty max_fanout"
foreach entry $violators {
  lassign $entry name fanout limit
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    fail "$name of the fanout report not found"
  }
  report_violator $driver $fanout $limit
}

# Show the worst checked driver, which must exist
with_output_to_variable worst {
  report_check_types -max_fanout
}
puts [string trimright $worst]
if {![regexp -line {^\S+\s+[0-9.]+\s+[0-9.]+\s+(-?[0-9.]+\s+)?\((MET|VIOLATED)\)$} $worst]} {
  fail "OpenSTA checks no driver of $odb against a Liberty max_fanout"
}

# Count the nets that OpenSTA leaves out. It checks no net that it finds constant, so
# a tie cell shared among too many pins would pass, and a tile pin has no Liberty
# limit. These nets are counted here by the kit's defaults, one load for each input
# pin within default_max_fanout, and the Liberty must set no other value on a pin.
set file [open $slow_lib]
set text [read $file]
close $file
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $text -> default_limit] ||
    ![regexp {default_fanout_load\s*:\s*([0-9.]+)} $text -> default_load] || $default_load != 1} {
  fail "$slow_lib gives no default_max_fanout or a default_fanout_load other than 1"
}
if {[regexp {[^_](max_fanout|fanout_load)\s*:} $text]} {
  fail "$slow_lib sets a fanout limit or load on a pin, which the count of constant nets does not follow"
}
set counted 0
set extra 0
foreach driver [get_pins -hierarchical -filter "direction == output" *] {
  set constant [expr {[sta::pin_sim_logic_value $driver] ne "X"}]
  set tile [expr {[get_property [get_cells -of_objects $driver] ref_name] eq "pt_tile"}]
  if {!$constant && !$tile} {
    continue
  }
  incr counted
  set fanout [llength [load_pins $driver]]
  if {$fanout > $default_limit} {
    if {$extra == 0} {
      puts "fanout: constant and tile-driven nets over $default_limit loads"
    }
    incr extra
    report_violator $driver $fanout [expr {int($default_limit)}]
  }
}
puts "fanout: $counted constant or tile-driven nets counted, $extra over $default_limit loads"

# Judge
set total [expr {[llength $violators] + $extra}]
if {$total > 0} {
  fail "$total [expr {$total == 1 ? "net drives" : "nets drive"}] more loads than the Liberty max_fanout in $odb"
}
puts "fanout: PASS, every net of $odb within its Liberty max_fanout"
exit 0
