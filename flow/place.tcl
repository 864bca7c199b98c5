# Placement

source flow/open.tcl
load_stage $out/$::env(INPUT).odb
set_dont_use $dont_use
set_max_fanout 8 [current_design]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair skips nets under case analysis, which would leave the scan enable unbuffered
# across the whole block. Release it for port buffering and repair, and hold it again
# for timing.
set scan_enable [get_ports scan_en]

# Give every port its own buffer
unset_case_analysis $scan_enable
buffer_ports
set_case_analysis 0 $scan_enable

# Hold the port registers beside their pins through global placement, where the level
# names them
set pinned {}
if {[info exists pinned_ports]} {
  source flow/pin_registers.tcl
  set pinned [pin_port_registers $pinned_ports]
}

# Hold a buffer at each driven SRAM input and the capture register at each output,
# where the level has SRAMs
if {[info exists sram_halo]} {
  source flow/pin_registers.tcl
  lappend pinned {*}[pin_sram_cells $sram_halo]
}

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

# Share tie cells again among pins that lie close together
source flow/ties.tcl
set tie_report [share_ties_by_place 40]
puts [join $tie_report \n]

# Add the spare groups on their grid, once the logic has its places. The logic is
# legalized first, because global placement leaves cells on macro halos, and groups
# beyond the grid go where legalizing puts those cells.
detailed_placement
source flow/spares.tcl
set spare_report [place_spares]
puts [join $spare_report \n]
estimate_parasitics -placement
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# Repair slew, capacitance and fanout, then legalize
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable
detailed_placement
optimize_mirroring
run_clean check_placement {check_placement -verbose}
lappend spare_report [spare_coverage]
puts [lindex $spare_report end]

# Every cell must now reach the grid
foreach net {VDD VSS} {
  run_clean "check_power_grid $net" [list check_power_grid -net $net]
}
estimate_parasitics -placement
check_constraints

# Save
report_stage 6_place
add_tie_report 6_place $tie_report
add_tie_report 6_place $spare_report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 > $out/6_place_paths.rpt
save_layout_image $out/6_place.png
write_db $out/6_place.odb
