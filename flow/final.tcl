# Fill and final database

source flow/backend.tcl
set ::clock_tree_built 1
load_corners $out/$::env(INPUT).odb

# Fill the rows with plain filler cells. Decap cells break the Metal1 spacing rules of
# this kit next to routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
run_clean check_placement {check_placement -verbose}
foreach net {VDD VSS} {
  run_clean "check_power_grid $net" [list check_power_grid -net $net]
}

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v

# Draw the placed cells with the spare groups highlighted
set height [expr {[[[ord::get_db_block] getDieArea] dy] / 1000.0}]
gui::show "gui::fit
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  select -type Inst -name spare_g* -highlight 0
  gui::clear_selections
  save_image -resolution [expr {max(0.2, $height / 1600.0)}] $out/6_final_spares.png" false

# Extract the routed wires with the kit's rules and time both corners on them
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/6_final.spef
read_corner_spef $out/6_final.spef

# Save
report_stage 6_final
add_to_report 6_final [concat {{} {extracted}} [corner_slacks] {{}} [clock_arrivals clk_core]]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/6_final.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 -scenes slow > $out/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 -scenes fast >> $out/6_final_paths.rpt
puts [exec cat $out/6_final.rpt]
