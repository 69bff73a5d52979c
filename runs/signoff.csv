name,figure,value
mc_channel,bench_cycles_per_line,10.178
mc_channel,bench_cycles_per_line_ch0,10
mc_channel,bench_cycles_per_line_ch1,10.178
mc_channel,bench_cycles_per_line_ch2,9.434
mc_channel,bench_cycles_per_line_ch3,9.709
mc_channel,cell_area_um2,14867.6
mc_channel,core_area_um2,22499.3
mc_channel,die_area_um2,23167.6
mc_channel,excepted_endpoints,0
mc_channel,exceptions,2
mc_channel,hold_slack_ns,-0.01635
mc_channel,period_ns,1.111
mc_channel,power_mw,17.2273
mc_channel,setup_slack_ns,-0.099108
mc_channel,synth_cells,79793
mc_channel,timed_endpoints,78070
mc_channel,wire_length_um,784093
