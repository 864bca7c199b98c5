# Level views

# Each view is written in a session of its own: with several corners loaded, every
# Liberty view gets the slow corner's clock to output, which hides hold at the level
# above. The hand-off passes its own folder as OUT, the level's final database as
# DATABASE and the parasitics of the view's RC corner as PARASITICS. At the top, the
# tiles are then timed by the tile views beside OUT (settings_pt_top.tcl).
source flow/open.tcl
set view $::env(VIEW)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/6_final.odb"}]
# The slow and fast views are timed on the maximum- and minimum-RC parasitics that the
# final stage writes beside the nominal ones
set parasitics $out/6_final.spef
if {$view in {slow fast}} {
  set parasitics $out/6_final_$view.spef
}
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
file mkdir $out/views
set stem $out/views/$top_module

# Least and greatest latency of each clock that enters at a port, by edge, with the
# clock tree paths of the tiles' views included: a list of port, edge, min, max
proc clock_latencies {} {
  set figures {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || [get_ports -quiet [get_full_name $sources]] eq ""} {
      continue
    }
    tee -variable text -quiet [list report_clock_latency -clock $clock -include_internal_latency -digits 6]
    foreach edge {rise fall} {
      if {![regexp "$edge -> $edge.*?\n\\s*(-?\[\\d.\]+)\\s+(-?\[\\d.\]+)\\s+latency\n" $text -> least greatest]} {
        error "report_clock_latency gave no $edge latency of [get_name $clock]:\n$text"
      }
      lappend figures [list [get_full_name $sources] $edge $least $greatest]
    }
  }
  if {![llength $figures]} {
    error "no clock enters at a port"
  }
  return $figures
}

# Set the clock tree paths of a written view to the latencies that report_clock_latency
# gives. write_timing_model picks the earliest and the latest clock sink by latency, a
# tile's own clock tree path included, but writes the delay up to that sink alone; where
# the sink is a tile's clock pin, the view lacks the tile's tree. Release 1.3's top read
# 2.228 ns of greatest rise latency at slow, against 3.853 ns with the tiles' trees, and
# 2.085 ns of least fall latency. A value within 0.001 ns of the report's is kept as
# written, so that views which the writer gets right stay as they were; every other
# value is replaced. Four values must be read for each clock port.
proc set_clock_tree_paths {lib} {
  set file [open $lib]
  set lines [split [read $file] \n]
  close $file
  set figures [dict create]
  foreach figure [clock_latencies] {
    lassign $figure port edge least greatest
    dict set figures $port $edge min $least
    dict set figures $port $edge max $greatest
  }
  set pin ""
  set kind ""
  set edge ""
  set read [dict create]
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
      set pin $name
      set kind ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set kind ""
      set timing_sense ""
    } elseif {[regexp {^\s*timing_sense\s*:\s*(\S+);} $line -> sense]} {
      set timing_sense $sense
    } elseif {[regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path;} $line -> kind]} {
      if {![dict exists $figures $pin]} {
        error "$lib: clock tree path on $pin, which no clock enters at"
      }
      if {$timing_sense ne "positive_unate"} {
        error "$lib: $timing_sense clock tree path on $pin"
      }
    } elseif {$kind ne "" && [regexp {^\s*cell_(rise|fall)\(scalar\)\s*\{} $line -> edge]} {
    } elseif {$kind ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE]+)("\);\s*)$} $line -> head old tail]} {
      set new [dict get $figures $pin $edge $kind]
      if {abs($new - $old) > 0.001} {
        puts [format "%s %s %s clock tree path: written %.4f ns, set to %.4f ns" $pin $edge $kind $old $new]
        set line "$head$new$tail"
      } else {
        puts [format "%s %s %s clock tree path: written %.4f ns, kept" $pin $edge $kind $old]
      }
      dict incr read $pin
      set edge ""
    }
    lappend result $line
  }
  dict for {port edges} $figures {
    if {![dict exists $read $port] || [dict get $read $port] != 4} {
      error "$lib: [expr {[dict exists $read $port] ? [dict get $read $port] : 0}] clock tree path values of $port read, not 4"
    }
  }
  set file [open $lib w]
  puts -nonewline $file [join $result \n]
  close $file
}

if {$view eq "lef"} {
  read_views slow
  read_db $database
  write_abstract_lef -bloat_occupied_layers $stem.lef
  puts "Wrote $stem.lef"
} else {
  read_views $view
  read_db $database

  # Read the constraints without the port driver, because the cells of the level above
  # drive these pins and write_timing_model would count the driver into every arc. The
  # top's constraints set it unconditionally, so the command is idle in this session.
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_constraints $func_sdc
  read_spef $parasitics

  # Free the scan enable, so that the view carries its setup and hold and the level
  # above can time its change. In the level above's functional and shift modes the
  # pin is constant, and these arcs are idle.
  unset_case_analysis [get_ports scan_en]

  # The level above derates the instance itself, so the view carries none
  unset_timing_derate
  write_timing_model -library_name ${top_module}_$view -cell_name $top_module $stem\_$view.lib
  puts "Wrote $stem\_$view.lib"
  set_clock_tree_paths $stem\_$view.lib

  # Write the registers' mean clock insertion delay, which the level above balances its
  # own registers against. Liberty gives only the earliest and the latest.
  set file [open $stem\_$view.insertion w]
  puts $file [format "%.4f" [mean_clock_arrival clk_core]]
  close $file
  puts "Mean clk_core insertion [exec cat $stem\_$view.insertion] ns"
}
