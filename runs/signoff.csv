name,figure,value
mc_channel,bench_cycles_per_line,2
mc_channel,bench_cycles_per_line_mixed,9.494
mc_channel,bench_cycles_per_line_mixed_ch0,8.746
mc_channel,bench_cycles_per_line_mixed_ch1,9.494
mc_channel,bench_cycles_per_line_mixed_ch2,8.427
mc_channel,bench_cycles_per_line_mixed_ch3,8.333
mc_channel,bench_cycles_per_line_read_ch0,2
mc_channel,bench_cycles_per_line_read_ch1,2
mc_channel,bench_cycles_per_line_read_ch2,2
mc_channel,bench_cycles_per_line_read_ch3,2
mc_channel,bench_cycles_per_line_with_refresh,2.164
mc_channel,bench_cycles_per_line_write_ch0,2
mc_channel,bench_cycles_per_line_write_ch1,2
mc_channel,bench_cycles_per_line_write_ch2,2
mc_channel,bench_cycles_per_line_write_ch3,2
mc_channel,bench_mixed_end_ns,9616
mc_channel,bench_mixed_start_ns,6280
mc_channel,cell_area_um2,15452.7
mc_channel,core_area_um2,24999
mc_channel,die_area_um2,25349.9
mc_channel,excepted_endpoints,0
mc_channel,exceptions,2
mc_channel,hold_slack_ns,0.003544
mc_channel,period_ns,1.111
mc_channel,power_mw,22.901
mc_channel,setup_slack_ns,-0.006246
mc_channel,synth_cells,92047
mc_channel,timed_endpoints,81406
mc_channel,wire_length_um,888148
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
