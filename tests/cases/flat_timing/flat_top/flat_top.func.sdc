# Units: ps, fF
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty 20 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: the clock gates follow hold
set_case_analysis 0 [get_ports test_mode]

set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set_input_delay {*}$at_clk 100 [all_inputs -no_clocks]
set_output_delay {*}$at_clk 100 [all_outputs]
