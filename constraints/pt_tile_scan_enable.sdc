# Tile constraints, scan enable change

set period 40.0

# Core clock at the shift rate
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The scan enable is left free, so that its change between shift and capture is timed
# at the scan enables, the clock-gate test enables and the reset hold-off

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, half the shift period each way as in the other modes
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [get_ports {rst_core_n seg_* evt_close scan_en scan_in*}]
set outputs [get_ports {cand_* scan_out*}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs
