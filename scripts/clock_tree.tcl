#!/bin/sh
# Clock insertion across the hierarchy \
[ $# -eq 5 ] || { echo "usage: $0 TOP_NETLIST TILE_NETLIST TOP_PARASITICS_DIR TILE_PARASITICS_DIR OUT_DIR" >&2; echo "clock_tree: FAIL, 5 arguments expected"; exit 2; }; \
mkdir -p "$5" || { echo "clock_tree: FAIL, cannot make $5"; exit 1; }; \
out=$(cd "$5" && pwd); \
incomplete=""; \
missed=""; \
for corner in slow fast; do \
  case $corner in slow) spef=slow_1p08V_125C.spef ;; *) spef=fast_1p32V_m40C.spef ;; esac; \
  for mode in func scan; do \
    echo "clock_tree: $mode at $corner"; \
    { CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_TOP=$1 CLOCK_TILE=$2 CLOCK_TOP_SPEF=$3/$spef CLOCK_TILE_SPEF=$4/$spef \
      CLOCK_OUT=$out sta -no_init -no_splash -threads 1 -exit "$0" >"$out/${mode}_$corner.log" 2>&1; \
      echo "sta exited with $?" >>"$out/${mode}_$corner.log"; } & \
  done; \
  wait; \
  for mode in func scan; do \
    log=$out/${mode}_$corner.log; \
    grep "^clock_tree " "$log"; \
    grep -q "^clock_tree $mode $corner: measured" "$log" || incomplete="$incomplete $mode/$corner"; \
    grep -q "^clock_tree $mode $corner: PASS" "$log" && grep -q "^sta exited with 0" "$log" || missed="$missed $mode/$corner"; \
  done; \
done; \
[ -z "$incomplete" ] || { echo "clock_tree: FAIL, no complete measurement at$incomplete"; exit 1; }; \
\
: "Tabulate the rows of every session, refusing a missing or malformed one"; \
cat "$out"/func_slow.log "$out"/scan_slow.log "$out"/func_fast.log "$out"/scan_fast.log | grep "^row " >"$out/rows.txt"; \
awk -v table="$out/clock_tree.rst" ' \
  NF != 10 || $6 !~ /^[0-9]+$/ { bad = bad " " NR; next } \
  { for (i = 7; i <= 10; i++) if ($i !~ /^-?[0-9]+\.[0-9]+$/) { bad = bad " " NR; next } } \
  $5 == "all" { all[++sums] = $0; next } \
  { group[++groups] = $0 } \
  END { \
    if (bad != "" || sums != 8) { print "clock_tree: FAIL, " sums " summary rows of 8, unreadable rows:" bad; exit 1 } \
    rule = "========  ====  ======  =====  ========  =========  ========  =========="; \
    print "Insertion delay at every clock sink, midway between early and late (ns)" > table; print "" > table; \
    print rule > table; \
    printf "%-8s  %-4s  %-6s  %5s  %8s  %9s  %8s  %10s\n", "Clock", "Mode", "Corner", "Sinks", "Min", "Mean", "Max", "Skew" > table; \
    print rule > table; \
    for (i = 1; i <= sums; i++) { split(all[i], f, " "); \
      printf "%-8s  %-4s  %-6s  %5d  %8s  %9s  %8s  %10s\n", f[2], f[3], f[4], f[6], f[7], f[8], f[9], f[10] > table } \
    print rule > table; print "" > table; \
    rule = "========  ====  ======  ===============  =====  ========  =========  ========  =========="; \
    print "By sink group" > table; print "" > table; print rule > table; \
    printf "%-8s  %-4s  %-6s  %-15s  %5s  %8s  %9s  %8s  %10s\n", "Clock", "Mode", "Corner", "Group", "Sinks", "Min", "Mean", "Max", "Skew" > table; \
    print rule > table; \
    for (i = 1; i <= groups; i++) { split(group[i], f, " "); \
      printf "%-8s  %-4s  %-6s  %-15s  %5d  %8s  %9s  %8s  %10s\n", f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10] > table } \
    print rule > table \
  }' "$out/rows.txt" || exit 1; \
cat "$out/clock_tree.rst" "$out/tree_levels.rst" || exit 1; \
[ -z "$missed" ] || { echo "clock_tree: FAIL at$missed, tables in $out"; exit 1; }; \
echo "clock_tree: PASS, tables in $out"; \
exit 0

# OpenSTA stops at a Tcl error but still exits with 0, so a session counts as measured
# only where it prints its measured line, and passes only where it prints its PASS
# line. Each corner runs in a session of its own, because with several
# corners loaded a generated clock's latency mixes them.
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
proc fail {message} {
  puts "clock_tree $::mode $::corner: FAIL, $message"
  exit 1
}

# Check the inputs
set root [file dirname [file dirname [file normalize [info script]]]]
set top_netlist $::env(CLOCK_TOP)
set tile_netlist $::env(CLOCK_TILE)
set top_spef $::env(CLOCK_TOP_SPEF)
set tile_spef $::env(CLOCK_TILE_SPEF)
set sdc $root/constraints/pt_top_$mode.sdc
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
puts "clock_tree $mode $corner: $top_netlist with $tile_netlist"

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

# Refuse a loaded net without parasitics, since its wire would time as ideal. The report
# lists each unannotated driver with one leading space.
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
if {[llength $unannotated] > 0} {
  fail "no parasitics on the nets of [join [lrange $unannotated 0 4] {, }]"
}

# Constrain with clocks propagated through the built trees
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "constraints: $message"
}
set clocks {clk_core clk_reg}
foreach name $clocks {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL" || ![$clock is_propagated]} {
    fail "$name is missing or not propagated"
  }
}
worst_slack -max

# Sink group of a register or SRAM clock pin. Flat synthesis names the registers on a
# unit's outputs after the nets of pt_top, so those are listed by net. The cal table's
# capture register is the last word of table_read_data.
proc sink_group {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    return SRAMs
  }
  set name [get_full_name $cell]
  if {[regexp {^(u_tile[0-9]+)/} $name -> tile]} {
    return $tile
  }
  if {[regexp {^table_read_data\[([0-9]+)\]} $name -> bit]} {
    return [expr {$bit < 96 ? "feeders" : "output"}]
  }
  foreach {group pattern} {
    synchronizers {^(u_core_reset_sync|u_port_reset_sync|u_regport\.(u_acknowledge_sync\.|acknowledge_sync\$)|u_regs\.(u_request_sync\.|request_sync\$))}
    reset_tree    {^u_core_reset_(root|branch)\.}
    feeders       {^gen_feeder\[}
    holding       {^(gen_holding\[|burst_data|burst_valid)}
    sequencer     {^(u_sequencer\.|events_increment|overruns_increment|aligns_increment|overflows_increment)}
    output        {^(u_output\.|trk_data|trk_valid)}
    regs          {^(u_regs\.|acknowledge|depth|run_copy)}
    regport       {^(u_regport\.|reg_ack|reg_rdata|request)}
    spares        {^spare_g}
  } {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  fail "no sink group for $name"
}

# Edge on which a sink captures or opens: the clock-to-output arc, else a timing check
proc active_edge {vertex} {
  set found ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
    if {$role eq "setup" && $found eq ""} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $found
}

# Early and late insertion delay of each clock at a sink, from the clock's own edge
proc insertion {vertex edge} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9}]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $delay
      } else {
        dict set found $clock $side [tcl::mathfunc::$side $delay [dict get $found $clock $side]]
      }
    }
    $paths finish
  }
  return $found
}

# Load pins of the leaf cells on a driver's net, through the tile pins
proc leaf_loads {driver} {
  set loads {}
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

# Walk the clk_core tree from its port. A clock tree cell's level is the number of
# clock tree cells between the port and its input. A top sink's branch is the last
# clock gate of the top above it, or ungated.
set tree_cells {^sg13g2_(buf|inv|dlygate4sd\d|s?lgcp)_\d+$}
set tree_levels [dict create]
set branch_of [dict create]
set visited [dict create]
set pending [list [list [sta::get_port_pin [get_ports clk_core]] 0 ungated]]
while {[llength $pending]} {
  lassign [lindex $pending end] driver level branch
  set pending [lrange $pending 0 end-1]
  foreach pin [leaf_loads $driver] {
    set cell [$pin instance]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![regexp $tree_cells $master]} {
      dict set branch_of [get_full_name $pin] $branch
      continue
    }
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    set scope [expr {[string match u_tile* $name] ? "tiles" : "top"}]
    dict incr tree_levels [list $level $master $scope]
    set next $branch
    if {$scope eq "top" && [string match *lgcp* $master]} {
      set next $name
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend pending [list $output [expr {$level + 1}] $next]
    }
  }
}
if {![dict size $tree_levels]} {
  fail "no clock tree cell found on clk_core"
}

# Tabulate the tree cells by level and master once, from the functional session at slow
if {$mode eq "func" && $corner eq "slow"} {
  set table [open $::env(CLOCK_OUT)/tree_levels.rst w]
  set rule "=====  ================  =====  ============="
  set tiles_heading "Tiles (all [llength $tiles])"
  puts $table "Clock tree cells of clk_core by level and master, from the port through the tile pins"
  puts $table ""
  puts $table $rule
  puts $table [format "%-5s  %-16s  %5s  %13s" Level Master Top $tiles_heading]
  puts $table $rule
  set masters [dict create]
  foreach key [lsort -dictionary [lsort -unique [lmap key [dict keys $tree_levels] {lrange $key 0 1}]]] {
    lassign $key level master
    set row {}
    foreach scope {top tiles} {
      set count [expr {[dict exists $tree_levels [list $level $master $scope]] ? [dict get $tree_levels [list $level $master $scope]] : 0}]
      lappend row $count
      dict incr masters [list $master $scope] $count
    }
    puts $table [format "%-5d  %-16s  %5d  %13d" $level $master {*}$row]
  }
  puts $table $rule
  puts $table ""
  puts $table "Clock tree cells of clk_core by master"
  puts $table ""
  set rule "================  =====  =============  ====="
  puts $table $rule
  puts $table [format "%-16s  %5s  %13s  %5s" Master Top $tiles_heading Total]
  puts $table $rule
  foreach master [lsort -dictionary -unique [lmap key [dict keys $masters] {lindex $key 0}]] {
    set in_top [dict get $masters [list $master top]]
    set in_tiles [dict get $masters [list $master tiles]]
    puts $table [format "%-16s  %5d  %13d  %5d" $master $in_top $in_tiles [expr {$in_top + $in_tiles}]]
  }
  puts $table $rule
  close $table
}

# Measure every register clock pin, latch gate and SRAM clock pin
set sinks [all_registers -clock_pins]
puts "clock_tree $mode $corner: [llength $sinks] clock sinks"
set listing [open $::env(CLOCK_OUT)/sinks_${mode}_$corner.txt w]
puts $listing [format "%-8s %-15s %8s %8s %8s  %s" clock group early late midway pin]
set arrivals {}
set branches {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    fail "no clock edge found for $name"
  }
  set group [sink_group $pin]
  set delays [insertion $vertex $edge]
  if {![dict size $delays]} {
    fail "no propagated clock reaches $name"
  }
  dict for {clock sides} $delays {
    if {![dict exists $sides min] || ![dict exists $sides max]} {
      fail "$clock has no early or no late arrival at $name"
    }
    set early [dict get $sides min]
    set late [dict get $sides max]
    set midway [expr {($early + $late) / 2}]
    dict lappend arrivals "$clock all" $midway
    dict lappend arrivals "$clock $group" $midway
    if {$clock eq "clk_core" && $group ne "SRAMs"} {
      if {[string match u_tile* $group]} {
        set branch $group
      } elseif {[dict exists $branch_of $name]} {
        set branch [dict get $branch_of $name]
      } else {
        fail "$name is not reached by the walk from the clk_core port"
      }
      dict lappend branches $branch $midway
    }
    if {[string match u_tile* $group]} {
      dict lappend arrivals "$clock tile_registers" $midway
    } elseif {$group ne "SRAMs"} {
      dict lappend arrivals "$clock top_registers" $midway
    }
    puts $listing [format "%-8s %-15s %8.3f %8.3f %8.3f  %s" $clock $group $early $late $midway $name]
  }
}
close $listing

# Print one row a clock and group
set order [concat all $tiles {feeders holding sequencer output regs regport spares synchronizers reset_tree SRAMs} \
  tile_registers top_registers]
foreach clock $clocks {
  if {![dict exists $arrivals "$clock all"]} {
    fail "$clock reaches no clock sink"
  }
  foreach group $order {
    if {![dict exists $arrivals "$clock $group"]} {
      continue
    }
    set times [lsort -real [dict get $arrivals "$clock $group"]]
    set least [lindex $times 0]
    set most [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "row %s %s %s %s %d %.3f %.3f %.3f %.3f" $clock $mode $corner $group [llength $times] \
      $least $mean $most [expr {$most - $least}]]
  }
}
puts "clock_tree $mode $corner: measured"

# List every branch and give the three terms of the skew budget. The tiles are one
# branch each, and the top's registers split by the clock gate above them.
set listing [open $::env(CLOCK_OUT)/branches_${mode}_$corner.txt w]
puts $listing [format "%-70s %6s %8s %8s %8s %8s" branch sinks min mean max spread]
set spreads {}
set means {}
dict for {branch times} $branches {
  set times [lsort -real $times]
  set least [lindex $times 0]
  set most [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $listing [format "%-70s %6d %8.3f %8.3f %8.3f %8.3f" $branch [llength $times] $least $mean $most [expr {$most - $least}]]
  lappend spreads [list [expr {$most - $least}] $branch]
  lappend means [list $mean $branch]
}
close $listing
set tile_spreads [lsort -real -decreasing -index 0 [lsearch -all -inline -glob -index 1 $spreads u_tile*]]
set gate_spreads [lsort -real -decreasing -index 0 [lsearch -all -inline -not -regexp -index 1 $spreads {^(u_tile|ungated$)}]]
set means [lsort -real -index 0 $means]
if {![llength $tile_spreads] || ![llength $gate_spreads]} {
  fail "no tile or no gated top branch among the clk_core sinks"
}
puts [format "clock_tree %s %s: term a, largest spread inside a tile %.3f ns (%s)" $mode $corner {*}[lindex $tile_spreads 0]]
puts [format "clock_tree %s %s: term b, spread of %d branch means %.3f ns (%s %.3f to %s %.3f)" $mode $corner \
  [llength $means] [expr {[lindex $means end 0] - [lindex $means 0 0]}] \
  [lindex $means 0 1] [lindex $means 0 0] [lindex $means end 1] [lindex $means end 0]]
puts [format "clock_tree %s %s: term c, largest spread inside a gated top branch %.3f ns (%s)" $mode $corner {*}[lindex $gate_spreads 0]]
set ungated [lsearch -inline -exact -index 1 $spreads ungated]
if {$ungated ne ""} {
  puts [format "clock_tree %s %s: spread inside the top's ungated registers %.3f ns" $mode $corner [lindex $ungated 0]]
}

# Hold the skew over every clk_core sink to the specification's target at slow
set limit 0.35
set times [lsort -real [dict get $arrivals "clk_core all"]]
set skew [expr {[lindex $times end] - [lindex $times 0]}]
if {$corner eq "slow" && $skew > $limit} {
  puts [format "clock_tree %s %s: FAIL, clk_core skew %.3f ns over %d sinks, above %.2f ns" $mode $corner $skew [llength $times] $limit]
  exit 1
}
puts [format "clock_tree %s %s: PASS, clk_core skew %.3f ns over %d sinks" $mode $corner $skew [llength $times]]
exit 0
