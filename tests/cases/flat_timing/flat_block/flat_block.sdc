# Units: ps, fF
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty 20 [get_clocks clk]

set_input_delay 100 -clock clk [all_inputs -no_clocks]
set_output_delay 100 -clock clk [all_outputs]
