# Top constraints, scan enable change

set period 40.0

# Both clocks at the shift rate
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
create_clock -name clk_reg -period $period [get_ports clk_reg]
set_clock_uncertainty -setup 0.225 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Crossings between the clocks
# As in shift, the tester may run the clocks apart, so they stay asynchronous, and the
# functional crossings hold their bound at one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $period
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The scan enable is left free, so that its change between shift and capture is timed
# at the scan enables, the clock-gate test enables, the reset hold-off and the SRAM
# enable gates

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, 40% of the shift period each way. The register port, its reset and
# chain 16 are on the register port clock, every other port on the core clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]
set budget [expr {0.40 * $period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat rst_core_n scan_en seg_* $core_scan_in]]
set core_outputs [get_ports [concat trk_* $core_scan_out]]
set reg_inputs [get_ports {rst_reg_n reg_req reg_we reg_addr* reg_wdata* scan_in[16]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[16]}]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$reg_outside -max $budget $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max $budget $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# The scan enable also reaches the register port's flops, so it is timed
# against the register port clock as well
set_input_delay {*}$reg_outside -max $budget -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0.0 -add_delay [get_ports scan_en]
