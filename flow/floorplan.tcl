# Floorplan

source flow/open.tcl
source flow/floorplan_$level.tcl
read_views slow 1
read_verilog $out/1_synth.v
link_design $top_module
read_constraints $func_sdc
check_constraints

# Strip the buffers that ABC inserted, since placement repairs the netlist with real wire loads
set_dont_use $dont_use
remove_buffers

# Share tie cells, at most 8 pins on each
source flow/ties.tcl
puts [join [share_ties_by_name] \n]

# Size the core for the cells after scan replacement
set cell_area 0.0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $scan_master ne "NULL"} {
    set scan_area [expr {$scan_area + [$scan_master getWidth] * [$scan_master getHeight] / 1e6 - $area}]
  }
}
puts [format "Cell area %.0f um2, scan replacement adds %.0f um2" $cell_area $scan_area]
lassign [core_size [expr {$cell_area + $scan_area}]] core_width core_height

# Take the core of another run's floorplan instead, where OUTLINE_FROM names one, so that
# two netlists of the level can be compared on one outline
if {[info exists ::env(OUTLINE_FROM)] && $::env(OUTLINE_FROM) ne ""} {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $::env(OUTLINE_FROM)
  set core [[[$reference getChip] getBlock] getCoreArea]
  set micron [$reference getDbuPerMicron]
  set core_width [expr {[$core dx] / double($micron)}]
  set core_height [expr {[$core dy] / double($micron)}]
  odb::dbDatabase_destroy $reference
  puts "Core taken from $::env(OUTLINE_FROM)"
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Put tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
foreach layer $upper_track_layers {
  make_tracks $layer
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place pins
place_level_pins

# Save
report_stage 2_floorplan
write_db $out/2_floorplan.odb
