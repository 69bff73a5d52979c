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
thelxinoe_mc,bench_cycles_per_line,10.178
thelxinoe_mc,bench_cycles_per_line_ch0,10
thelxinoe_mc,bench_cycles_per_line_ch1,10.178
thelxinoe_mc,bench_cycles_per_line_ch2,9.434
thelxinoe_mc,bench_cycles_per_line_ch3,9.709
thelxinoe_mc,cell_area_um2,14170.2
thelxinoe_mc,core_area_um2,173800
thelxinoe_mc,die_area_um2,175749
thelxinoe_mc,excepted_endpoints,204
thelxinoe_mc,exceptions,13
thelxinoe_mc,hold_slack_ns,-0.474218
thelxinoe_mc,max_delays_ns,1.111
thelxinoe_mc,period_ns,1.111
thelxinoe_mc,power_mw,154.172
thelxinoe_mc,setup_slack_ns,0.008164
thelxinoe_mc,synth_cells,66768
thelxinoe_mc,timed_endpoints,91748
thelxinoe_mc,wire_length_um,723257
