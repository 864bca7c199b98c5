# Back-end session

source flow/open.tcl

# Load a checkpoint at the slow and the fast corner together, so that repair and the
# reports see setup and hold at once
proc load_corners {odb} {
  global kit corner_names macro_libs func_sdc
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
    foreach lib [dict get $macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  read_constraints $func_sdc
  set_wire_rc_estimates
  set_dont_use $::dont_use
  hold_fanout
}

# Hold every driver to the Liberty fanout of 8, the tiles' outputs included, whose
# abstract views carry no limit
proc hold_fanout {} {
  set_max_fanout 8 [current_design]
}

# Repair the nets that antenna diodes took over a limit, the scan enable included, which
# the constraints hold constant, and route globally again. Incremental routing stopped
# here on an inconsistent parasitics state. The tile routes again in a minute.
proc repair_after_diodes {congestion_report} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  global_route -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
}

# Worst and total negative slack of setup and hold at each corner
proc corner_slacks {} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      lappend lines [format "%-5s %-5s wns %7.3f ns  tns %8.3f ns" $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
    }
  }
  return $lines
}

# Clock arrival at the registers at each corner: least, mean and greatest insertion
# delay, midway between early and late as the port budgets count it
proc clock_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set lines {}
  foreach corner {slow fast} {
    set times [lsort -real [lmap {pin corners} $pins {dict get $corners $corner}]]
    lappend lines [format "%-5s %s insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns over %d registers" \
      $corner $name [expr {[lindex $times 0] * 1e9}] [expr {[lindex $times end] * 1e9}] \
      [expr {[dict get $means $corner] * 1e9}] [expr {([lindex $times end] - [lindex $times 0]) * 1e9}] \
      [llength $times]]
  }
  return $lines
}

# Append lines to a stage report
proc add_to_report {stage lines} {
  set file [open $::out/$stage.rpt a]
  puts $file [join $lines \n]
  close $file
}

# Read an extracted SPEF at both corners. Its capacitance is scaled to the maximum-RC
# corner at slow and the minimum-RC corner at fast, 12% either side of nominal, as
# sign-off reads the kit's extraction.
proc read_corner_spef {spef} {
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "$spef has no *C_UNIT 1 PF line to scale"
    }
    set path [file rootname $spef]_$corner.spef
    set file [open $path w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $path
  }
}
