# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# Scan shift is off in functional operation, which also holds the test enable of every clock gate low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs ship a typical view only, so their delays take a wider margin at every corner.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set column_inputs [get_ports {ib_w[*] ob_w[*]}]
set_input_delay {*}$outside -max 450 $column_inputs
set_input_delay {*}$outside -min 0 $column_inputs

set column_outputs [get_ports {ib_e[*] ob_e[*]}]
set_output_delay {*}$outside -max 400 $column_outputs
set_output_delay {*}$outside -min 0 $column_outputs

set south_inputs [get_ports {rst_n id[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

set south_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 400 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
