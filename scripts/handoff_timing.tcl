#!/bin/sh
# Hand-off Liberty and constraints against the level's own timing \
[ $# -eq 2 ] || { echo "usage: $0 LEVEL HANDOFF_DIR" >&2; echo "handoff_timing: FAIL, 2 arguments expected"; exit 2; }; \
mkdir -p "$2/checks" || exit 1; \
failed=""; \
run() { \
  log="$3/checks/timing_$1_$4.log"; \
  { HANDOFF_SIDE=$1 HANDOFF_LEVEL=$2 HANDOFF_DIR=$3 HANDOFF_CASE=$4 sta -no_init -no_splash -threads "${THREADS:-4}" -exit "$0" 2>&1; \
    echo "sta exited with $?"; } > "$log"; \
  grep -E "^(PASS|FAIL|NOTE|handoff_timing|  )" "$log"; \
  if ! grep -q "^handoff_timing $2 $1 $4: PASS" "$log" || ! grep -q "^sta exited with 0" "$log" \
    || grep -q -E "^(Warning|Error)" "$log"; then \
    grep -E "^(Warning|Error)" "$log" | head -5; failed="$failed $1:$4"; \
  fi; \
}; \
for corner in ${HANDOFF_CORNERS-slow typ fast}; do \
  run netlist "$1" "$2" $corner; \
  run model "$1" "$2" $corner; \
done; \
for mode in ${HANDOFF_MODES-func scan scan_enable}; do \
  run constraints "$1" "$2" $mode; \
done; \
if [ -n "$failed" ]; then echo "handoff_timing $1: FAIL at$failed"; exit 1; fi; \
echo "handoff_timing $1: PASS"; \
exit 0

# OpenSTA stops at a Tcl error but still exits with 0, so a session passes only where it
# prints its PASS line, and any warning fails it. Each corner runs in its own sessions,
# one on the level's netlist with its parasitics and one on its Liberty view alone.
set side $::env(HANDOFF_SIDE)
set level $::env(HANDOFF_LEVEL)
set dir $::env(HANDOFF_DIR)
set case $::env(HANDOFF_CASE)
set stamp "handoff_timing $level $side $case"
proc fail {message} {
  puts "FAIL $message"
  puts "$::stamp: FAIL"
  exit 1
}

# Differences above this fail, in ns. The Liberty holds one figure for each arc, the
# worst of its paths, so the two sides differ by rounding and by the load table only.
set tolerance 0.010

# Two figures are printed and not judged, because write_timing_model does not give
# them. A view has one clock to output, the late one, so its early figure is the late
# one. Its least clock insertion delay leaves out a tile's own insertion delay where
# the earliest register sits in a tile.
set noted {output_early latency_min}
set top_count 5

# Kit and level settings. The level's settings find the tile views beside the hand-off
# folder, so the top is timed by the hand-off tile.
set root [file dirname [file dirname [file normalize [info script]]]]
if {[catch {
  source $root/flow/kit.tcl
  set out $dir
  source $root/flow/settings_$level.tcl
} message]} {
  fail "settings: $message"
}
set corner [expr {$side eq "constraints" ? "slow" : $case}]
if {![dict exists $corner_names $corner]} {
  fail "unknown corner $corner"
}
set netlist $dir/netlist/$level.v
set view $dir/views/${level}_$corner.lib
set parasitics $dir/spef/${level}_$corner.spef
set func_constraints $dir/sdc/${level}_func.sdc
set figures $dir/checks/timing_netlist_$corner.tsv

# Read a file that must exist
proc need {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  return $file
}

# Ports and widths from the netlist's module header
proc header_ports {netlist module} {
  set stream [open [need $netlist]]
  set text [read $stream 400000]
  close $stream
  set start [string first "module $module " $text]
  if {$start < 0} {
    fail "$netlist has no module $module"
  }
  set ports {}
  foreach {all direction range name} [regexp -all -inline -line -start $start {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+);} $text] {
    lappend ports $direction $range $name
  }
  return $ports
}

# Clocks of the functional mode, as the hand-off constraints create them
proc mode_clocks {file} {
  set stream [open [need $file]]
  set text [read $stream]
  close $stream
  set clocks {}
  foreach {all name period port} [regexp -all -inline -line \
      {^create_clock -name (\S+) -period (\S+) .*\[get_ports \{(\S+)\}\]$} $text] {
    lappend clocks $name $period $port
  }
  if {![llength $clocks]} {
    fail "$file creates no clock"
  }
  return $clocks
}

# Run a command, capturing what it prints, and refuse an error or a warning in it
proc quiet {label command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    fail "$label: $message"
  }
  if {[regexp -line {^(Warning|Error).*$} $text line]} {
    fail "$label: $line"
  }
  return $text
}

# Port environment of the views: the functional mode's clocks with their trees, no
# driver, derate or uncertainty, the scan enable free as the views are written, every
# port at time 0 of each clock, and the outputs loaded as the constraints load them
proc port_environment {clocks inputs outputs} {
  set names {}
  foreach {name period port} $clocks {
    create_clock -name $name -period $period [get_ports $port]
    lappend names $name
  }
  set_propagated_clock [all_clocks]
  if {[llength $names] > 1} {
    set groups {}
    foreach name $names {
      lappend groups -group [get_clocks $name]
    }
    set_clock_groups -asynchronous {*}$groups
  }
  set_load 0.020 [get_ports $outputs]
  foreach name $names {
    set_input_delay 0 -clock $name -add_delay [get_ports $inputs]
    set_output_delay 0 -clock $name -add_delay [get_ports $outputs]
  }
}

# Setup and hold at each input, and late and early clock to output at each output, for
# each clock: the worst path, in ns, taken from its slack. With every port at time 0, a
# setup figure is the period less the slack, and a hold figure the negative slack. An
# input keeps the worst path to each clock over every path group, as the view does: the
# scan enable has setup at the scan enables and recovery at the reset hold-off, and the
# asynchronous group's worst path ends at one clock's registers only. An input whose
# paths end at registers of several clocks is therefore searched again for each of
# them. The paths of a search are read before the next one, which frees them.
proc keep_worst {paths kind port} {
  upvar worst worst
  set reached {}
  foreach path $paths {
    set clock [get_property $path endpoint_clock]
    set slack [get_property $path slack]
    set period [get_property $clock period]
    set value [dict get [dict create setup [expr {$period - $slack}] hold [expr {-$slack}] \
      output_late [expr {$period - $slack}] output_early $slack] $kind]
    set key [list $kind $port [get_name $clock]]
    if {![dict exists $worst $key]
        || ($kind eq "output_early" ? $value < [dict get $worst $key] : $value > [dict get $worst $key])} {
      dict set worst $key $value
    }
    lappend reached [get_name $clock]
  }
  return [lsort -unique $reached]
}

proc port_figures {inputs outputs} {
  set worst [dict create]
  foreach port $inputs {
    foreach {kind delay} {setup max hold min} {
      set reached [keep_worst [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1] \
        $kind $port]
      if {[llength $reached] > 1} {
        foreach name $reached {
          keep_worst [find_timing_paths -from [get_ports $port] -to [get_clocks $name] -path_delay $delay \
            -group_path_count 1] $kind $port
        }
      }
    }
  }
  foreach port $outputs {
    foreach {kind delay} {output_late max output_early min} {
      keep_worst [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1] $kind $port
    }
  }
  set figures {}
  dict for {key value} $worst {
    lappend figures [list {*}$key $value]
  }
  return $figures
}

# Least and greatest clock insertion delay of the registers, the tiles' own included
proc clock_figures {clocks} {
  set figures {}
  foreach {name period port} $clocks {
    set text [quiet "report_clock_latency $name" \
      [list report_clock_latency -clock [get_clocks $name] -include_internal_latency -digits 6]]
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\n} $text -> least greatest]} {
      fail "no latency of $name in\n$text"
    }
    lappend figures [list latency_min $port $name $least] [list latency_max $port $name $greatest]
  }
  return $figures
}

# Link
set ports [header_ports $netlist $level]
set inputs {}
set outputs {}
foreach {direction range name} $ports {
  set pattern [expr {$range eq "" ? $name : "${name}\[*\]"}]
  if {$direction eq "output"} {
    lappend outputs $pattern
  } else {
    lappend inputs $pattern
  }
}
if {[catch {
  if {$side eq "model"} {
    read_liberty [need $view]
  } else {
    read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib]
    foreach lib [dict get $macro_libs $corner] {
      read_liberty [need $lib]
    }
  }
} message]} {
  fail "read_liberty: $message"
}
if {$side eq "model"} {
  # Check the view's library, corner and cell
  set stream [open $view]
  set text [read $stream]
  close $stream
  set library [expr {[regexp {^library \((\S+)\)} $text -> name] ? $name : "none"}]
  set kit_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
  set stream [open [need $kit_lib]]
  set kit_text [read $stream 20000]
  close $stream
  foreach field {nom_voltage nom_temperature} {
    regexp "$field\\s*:\\s*(\[-\\d.\]+)" $text -> view_value($field)
    regexp "$field\\s*:\\s*(\[-\\d.\]+)" $kit_text -> kit_value($field)
  }
  if {$library ne "${level}_$corner" || [get_lib_cells -quiet $library/$level] eq ""
      || $view_value(nom_voltage) != $kit_value(nom_voltage) || $view_value(nom_temperature) != $kit_value(nom_temperature)} {
    fail "$view holds library $library, expected ${level}_$corner with cell $level at $kit_value(nom_voltage) V and $kit_value(nom_temperature) C"
  }
  puts "PASS library    $library, cell $level, $view_value(nom_voltage) V, $view_value(nom_temperature) C"

  # Instantiate the view in a module with the netlist's ports, which fails on a port
  # that the view lacks
  set wrapper $dir/checks/${level}_model_$corner.v
  set stream [open $wrapper w]
  puts $stream "module ${level}_model ([join [lmap {direction range name} $ports {set name}] {, }]);"
  foreach {direction range name} $ports {
    puts $stream "  $direction $range$name;"
  }
  puts $stream "  $level u_model ([join [lmap {direction range name} $ports {format .%s(%s) $name $name}] {, }]);"
  puts $stream "endmodule"
  close $stream
  if {[catch {
    read_verilog $wrapper
    quiet link [list link_design ${level}_model]
  } message]} {
    fail "link: $message"
  }

  # The view also carries the supplies, as plain input pins with no timing
  set extra {}
  foreach pin [get_pins u_model/*] {
    set name [get_name $pin]
    if {[get_ports -quiet $name] eq ""} {
      lappend extra $name
    }
  }
  if {[lsort $extra] ne {VDD VSS}} {
    fail "the view has pins [lrange $extra 0 4] beside the netlist's ports, and only VDD and VSS may be"
  }
  puts "PASS ports      [llength [get_ports *]] as in the netlist, and the supplies VDD and VSS as plain inputs"
} else {
  if {[catch {
    read_verilog [need $netlist]
    quiet link [list link_design $level]
    if {$side eq "netlist"} {
      read_spef [need $parasitics]
    }
  } message]} {
    fail "netlist: $message"
  }
}

# Constraints: read the mode's hand-off SDC on the netlist
if {$side eq "constraints"} {
  set constraints $dir/sdc/${level}_$case.sdc
  if {[catch {quiet read_sdc [list read_sdc [need $constraints]]} message]} {
    fail "read_sdc: $message"
  }
  set clocks [lmap clock [all_clocks] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}]
  puts "PASS read       $constraints, clocks [join $clocks {, }]"
  puts "$stamp: PASS"
  exit 0
}

# Refuse a loaded net that the parasitics leave unannotated, since it would time as
# ideal. Drivers without loads, such as unused SRAM outputs, have no parasitics.
if {$side eq "netlist"} {
  set annotation [quiet report_parasitic_annotation {report_parasitic_annotation -report_unannotated}]
  set unannotated 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      incr unannotated
    }
  }
  if {$unannotated} {
    fail "$unannotated loaded nets of $netlist lack parasitics in $parasitics"
  }
  puts "PASS parasitics [file tail $parasitics] covers every loaded net"
}

# Measure
set clocks [mode_clocks $func_constraints]
set clock_ports [lmap {name period port} $clocks {set port}]
set data_inputs {}
foreach pattern $inputs {
  foreach port [get_ports $pattern] {
    if {[get_name $port] ni $clock_ports} {
      lappend data_inputs [get_name $port]
    }
  }
}
set data_outputs [lmap port [get_ports $outputs] {get_name $port}]
port_environment $clocks $data_inputs $data_outputs
set measured [concat [port_figures $data_inputs $data_outputs] [clock_figures $clocks]]
puts "PASS measured   [llength $measured] figures at [llength $data_inputs] inputs, [llength $data_outputs] outputs and the clocks [join [lmap {name period port} $clocks {set name}] {, }]"

# The netlist side keeps its figures for the view's session
if {$side eq "netlist"} {
  set stream [open $figures w]
  foreach figure $measured {
    puts $stream [join $figure \t]
  }
  close $stream
  puts "$stamp: PASS"
  exit 0
}

# Compare with the netlist's figures, view less netlist
set stream [open [need $figures]]
set reference {}
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line \t] kind port clock value
  dict set reference [list $kind $port $clock] $value
}
close $stream
set compared {}
foreach figure $measured {
  lassign $figure kind port clock value
  set key [list $kind $port $clock]
  if {![dict exists $reference $key]} {
    lappend missing "$kind $port $clock in the view only"
    continue
  }
  dict lappend compared $kind [list [expr {$value - [dict get $reference $key]}] $port $clock [dict get $reference $key] $value]
  dict unset reference $key
}
dict for {key value} $reference {
  lappend missing "$key in the netlist only"
}
set report [open $dir/checks/timing_$corner.rpt w]
puts $report "$level at the $corner corner, view less netlist"
puts $report [format "%-13s %-26s %-9s %10s %10s %10s" figure port clock netlist_ns view_ns diff_ns]
set over 0
foreach kind {setup hold output_late output_early latency_min latency_max} {
  if {![dict exists $compared $kind]} {
    continue
  }
  set rows [lsort -real -decreasing -index 0 [lmap row [dict get $compared $kind] {linsert $row 0 [expr {abs([lindex $row 0])}]}]]
  set judged [expr {$kind ni $noted}]
  set largest [lindex $rows 0]
  set bad [llength [lmap row $rows {if {[lindex $row 0] > $tolerance} {set row} else continue}]]
  if {$judged} {
    incr over $bad
  }
  puts [format "%s %-12s %3d figures, largest difference %+.3f ns at %s (%s)%s" \
    [expr {!$judged ? "NOTE" : $bad ? "FAIL" : "PASS"}] $kind [llength $rows] [lindex $largest 1] \
    [lindex $largest 2] [lindex $largest 3] [expr {$bad ? ", $bad over $tolerance ns" : ""}]]
  foreach row [lrange $rows 0 [expr {$top_count - 1}]] {
    lassign $row size diff port clock netlist_ns view_ns
    set line [format "%-13s %-26s %-9s %10.3f %10.3f %+10.3f" $kind $port $clock $netlist_ns $view_ns $diff]
    puts "  $line"
    puts $report $line
  }
}
close $report
if {[info exists missing]} {
  fail "[llength $missing] figures on one side only: [join [lrange $missing 0 4] {; }]"
}
if {$over} {
  fail "$over figures differ by more than $tolerance ns"
}
puts "$stamp: PASS"
exit 0
