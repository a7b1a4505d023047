# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
set_case_analysis 0 [get_ports scan_en]

# PORTS
# No driving cell on the inputs and no load on the outputs, because write_timing_model keeps both in
# every arc and the top adds its own. Uncertainty, derates and port budgets are left to the top.
set_input_transition 20 [all_inputs]
