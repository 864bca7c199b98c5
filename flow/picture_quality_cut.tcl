# Picture of the top with the quality cut

source flow/open.tcl
read_db $::env(DATABASE)

# Highlight the cells that the ECO added: copied gates, new flops, ties, port buffers,
# diodes and repair buffers
set block [ord::get_db_block]
set released [dict create]
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START)
foreach inst [[[$start getChip] getBlock] getInsts] {
  dict set released [$inst getName] 1
}
odb::dbDatabase_destroy $start
set new_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $released [$inst getName]] && ![$master isFiller]} {
    lappend new_cells [$inst getName]
  }
}
puts "[llength $new_cells] cells added by the ECO"
set height [expr {[[$block getDieArea] dy] / 1000.0}]
set resolution [expr {max(0.2, $height / 1600.0)}]
set highlight ""
foreach name $new_cells {
  append highlight "gui::highlight_inst [list $name] 0\n"
}
gui::show "gui::fit
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Nets/Signal} visible false
  gui::set_display_controls {Nets/Clock} visible false
  $highlight
  save_image -resolution $resolution $::env(PICTURE)" false
