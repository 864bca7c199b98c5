# Tile abstract

# Each view is written in a session of its own: with several corners loaded, every
# Liberty view gets the slow corner's clock to output, which hides hold at the top.
source flow/open.tcl
set view $::env(VIEW)
file mkdir $out/early
set stem $out/early/$top_module

if {$view eq "lef"} {
  read_views slow
  read_db $out/$::env(INPUT).odb
  write_abstract_lef -bloat_occupied_layers $stem.lef
} else {
  read_views $view
  read_db $out/$::env(INPUT).odb

  # Read the constraints without the port driver, which the top's own cells replace
  set tile_view 1
  read_constraints $func_sdc

  # Free the scan enable, so that the view carries its setup and hold as the routed
  # tile's views do
  unset_case_analysis [get_ports scan_en]
  set_wire_rc_estimates $view
  estimate_parasitics -placement

  # The top derates the tile instance itself, so the view carries none
  unset_timing_derate
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${top_module}_$view -cell_name $top_module $stem\_$view.lib
}
