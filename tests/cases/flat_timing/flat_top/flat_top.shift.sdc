# Units: ps, fF
create_clock -name clk -period 1600 [get_ports clk]
set_clock_uncertainty 20 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode: test_mode holds every clock gate open
set_case_analysis 1 [get_ports test_mode]

set_load 5 [all_outputs]
set_input_delay 200 -clock clk [all_inputs -no_clocks]
set_output_delay 200 -clock clk [all_outputs]
