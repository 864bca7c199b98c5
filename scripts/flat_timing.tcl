#!/bin/sh
# Flat timing across the hierarchy \
[ $# -eq 4 ] || { echo "usage: $0 TOP_NETLIST TILE_NETLIST TOP_PARASITICS_DIR TILE_PARASITICS_DIR" >&2; echo "flat_timing: FAIL, 4 arguments expected"; exit 2; }; \
logs=$(mktemp -d) || exit 1; \
failed=""; \
for mode in func scan scan_enable; do \
  for corner in slow fast; do \
    case $corner in slow) spef=slow_1p08V_125C.spef ;; *) spef=fast_1p32V_m40C.spef ;; esac; \
    { FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=$1 FLAT_TILE=$2 FLAT_TOP_SPEF=$3/$spef FLAT_TILE_SPEF=$4/$spef \
      sta -no_init -no_splash -threads 3 -exit "$0" > "$logs/$mode.$corner" 2>&1; echo "sta exited with $?" >> "$logs/$mode.$corner"; } & \
  done; \
  wait; \
  for corner in slow fast; do \
    cat "$logs/$mode.$corner"; \
    grep -q "^flat_timing $mode $corner: PASS" "$logs/$mode.$corner" && grep -q "^sta exited with 0" "$logs/$mode.$corner" || failed="$failed $mode/$corner"; \
  done; \
done; \
rm -rf "$logs"; \
if [ -n "$failed" ]; then echo "flat_timing: FAIL at$failed"; exit 1; fi; \
echo "flat_timing: PASS"; \
exit 0

# OpenSTA stops at a Tcl error but still exits with 0, so each mode and corner passes
# only where its PASS line is printed. Each runs in its own session, because with several
# corners loaded a generated clock's latency mixes them. The two corners of a mode run
# side by side.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
proc fail {message} {
  puts "flat_timing $::mode $::corner: FAIL, $message"
  exit 1
}

# Check the inputs
set root [file dirname [file dirname [file normalize [info script]]]]
set top_netlist $::env(FLAT_TOP)
set tile_netlist $::env(FLAT_TILE)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set sdc $root/constraints/pt_top_$mode.sdc
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
puts "flat_timing $mode $corner: $top_netlist with $tile_netlist"

# Read the kit's cells and the SRAMs at this corner
if {[catch {source $root/flow/kit.tcl} message]} {
  fail "flow/kit.tcl: $message"
}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libs $sram_dir/lib/${sram}_[dict get $sram_corners $corner].lib
}
foreach lib $libs {
  if {![file readable $lib] || [catch {read_liberty $lib} message]} {
    fail "cannot read $lib"
  }
}

# Link the top with the tile as a module of its own netlist
if {[catch {
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design pt_top
} message]} {
  fail "link: $message"
}
set tiles {}
foreach cell [get_cells u_tile*] {
  if {[get_property $cell ref_name] ne "pt_tile" || ![get_property $cell is_hierarchical]} {
    fail "[get_full_name $cell] is not linked to the tile netlist"
  }
  lappend tiles [get_full_name $cell]
}
set tiles [lsort $tiles]
if {[llength $tiles] != 4} {
  fail "[llength $tiles] tile instances in pt_top, 4 expected"
}

# Read the parasitics, the tile's once for each instance
if {[catch {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
} message]} {
  fail "parasitics: $message"
}

# Refuse a loaded net that the files leave wholly or partly unannotated, since it would
# time as ideal. Drivers without loads, such as unused SRAM outputs, have no parasitics
# and are left out. The report lists each driver with one leading space and the
# unannotated loads under it with two.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name not found"
  }
  # Skip an output that is connected to nothing, such as that of a clock tree dummy
  # load. OpenSTA gives its net as NULL, and the load queries below warn on that name.
  if {$net in {"" NULL}} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    lappend unannotated $name
  }
}
puts [join [lsearch -all -inline -regexp [split $annotation \n] {^Found}] \n]
puts "[llength $unannotated] drivers of loaded nets lack parasitics"
if {[llength $unannotated] > 0} {
  fail "no parasitics on the nets of [join [lrange $unannotated 0 4] {, }]"
}

# Constrain with clocks propagated through the built trees
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "constraints: $message"
}

# Worst slack of the whole block
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Paths that cross a tile boundary, into and out of each tile. The clock pin is left
# out, because the paths through it are clock paths.
proc boundary_slack {pins delay} {
  set slack ""
  foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}
puts [format "%-16s %12s %12s" boundary setup_ns hold_ns]
set all_inputs {}
set all_outputs {}
foreach tile $tiles {
  set inputs {}
  foreach pin [get_pins -filter "direction == input" $tile/*] {
    if {[get_full_name $pin] ne "$tile/clk_core"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -filter "direction == output" $tile/*]
  lappend all_inputs {*}$inputs
  lappend all_outputs {*}$outputs
  foreach direction {into out_of} pins [list $inputs $outputs] {
    set row [list "$direction $tile"]
    foreach delay {max min} {
      set slack [boundary_slack $pins $delay]
      if {$slack eq ""} {
        lappend row none
      } else {
        lappend row [format %.3f $slack]
      }
    }
    puts [format "%-16s %12s %12s" {*}$row]
  }
}
foreach delay {max min} {
  puts "Worst path into a tile, [expr {$delay eq "max" ? "setup" : "hold"}]"
  report_checks -through $all_inputs -path_delay $delay -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  puts "Worst path out of a tile, [expr {$delay eq "max" ? "setup" : "hold"}]"
  report_checks -through $all_outputs -path_delay $delay -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
}

# Delay of the scan enable from its port buffer's input to the scan enables of the flops
# and clock gates, in the mode that leaves it free. Its other endpoints, behind the reset hold-off
# and the SRAM enable gates, are also reached by other paths, so their arrivals are not
# the enable tree's alone and are only counted.
if {$mode eq "scan_enable"} {
  set port [get_ports scan_en]
  set pins [get_fanout -from $port -endpoints_only -flat]
  if {[llength $pins] == 0} {
    fail "the scan enable reaches no endpoint"
  }
  set buffers {}
  foreach pin [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == input"] {
    if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend buffers $pin
    }
  }
  if {[llength $buffers] != 1} {
    fail "the scan enable port drives [llength $buffers] pins, one port buffer expected"
  }
  set port_min [get_property [lindex $buffers 0] arrival_min_rise]
  set port_max [get_property [lindex $buffers 0] arrival_max_rise]
  set least ""
  set greatest ""
  set counts [dict create]
  foreach pin $pins {
    dict incr counts [get_property $pin lib_pin_name]
    if {[get_property $pin lib_pin_name] ne "SCE"} {
      continue
    }
    foreach edge {rise fall} {
      set early [expr {[get_property $pin arrival_min_$edge] - $port_min}]
      set late [expr {[get_property $pin arrival_max_$edge] - $port_max}]
      if {$least eq "" || $early < $least} {
        set least $early
        set least_pin [get_full_name $pin]
      }
      if {$greatest eq "" || $late > $greatest} {
        set greatest $late
        set greatest_pin [get_full_name $pin]
      }
    }
  }
  if {$least eq ""} {
    fail "the scan enable reaches no SCE pin"
  }
  puts "scan_en reaches [llength $pins] endpoints ([join [lmap {name count} $counts {string cat "$count $name"}] {, }])"
  puts [format "scan_en delay from the port buffer to SCE pins: least %.3f ns at %s, greatest %.3f ns at %s" \
    $least $least_pin $greatest $greatest_pin]

  # Worst setup and hold of the paths from the scan enable, over every path group
  foreach delay {max min} check {setup hold} {
    set slack ""
    foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$slack eq ""} {
      fail "no $check path from the scan enable"
    }
    puts [format "scan_en worst %s slack %.3f ns at %s" $check $slack $endpoint]
    report_checks -from $port -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }
}

# Judge against the specification's targets in the functional mode: setup slack at slow
# and hold slack at fast, with positive slack asked for at the other corner and in the
# scan modes
set setup_floor 0.0
set hold_floor 0.0
if {$mode eq "func"} {
  set setup_floor [dict get {slow 0.20 fast 0.0} $corner]
  set hold_floor [dict get {slow 0.0 fast 0.05} $corner]
}
set misses {}
if {$setup < $setup_floor} {
  lappend misses [format "setup %.3f ns below %.2f ns" $setup $setup_floor]
}
if {$hold < $hold_floor} {
  lappend misses [format "hold %.3f ns below %.2f ns" $hold $hold_floor]
}
if {[llength $misses]} {
  puts "flat_timing $mode $corner: FAIL, [join $misses {, }]"
  exit 1
}
puts [format "flat_timing %s %s: PASS, setup %.3f ns (at least %.2f), hold %.3f ns (at least %.2f)" \
  $mode $corner $setup $setup_floor $hold $hold_floor]
exit 0
