name,figure,value
gherla_epq,bench_tile_cycles,514
gherla_epq,bench_traffic_end_ns,158101
gherla_epq,bench_traffic_start_ns,153810
gherla_epq,cell_area_um2,5631.15
gherla_epq,core_area_um2,45916.5
gherla_epq,die_area_um2,48212
gherla_epq,excepted_endpoints,324
gherla_epq,exceptions,30
gherla_epq,hold_slack_ns,0.004043
gherla_epq,max_delays_ns,0.909
gherla_epq,period_ns,0.909
gherla_epq,power_mw,88.6973
gherla_epq,setup_slack_ns,0.01529
gherla_epq,synth_cells,33154
gherla_epq,timed_endpoints,26822
gherla_epq,wire_length_um,393900
gherla_epq_trial,bench_tile_cycles,514
gherla_epq_trial,bench_traffic_end_ns,158101
gherla_epq_trial,bench_traffic_start_ns,153810
gherla_epq_trial,cell_area_um2,5631.15
gherla_epq_trial,core_area_um2,45916.5
gherla_epq_trial,die_area_um2,48212
gherla_epq_trial,excepted_endpoints,324
gherla_epq_trial,exceptions,30
gherla_epq_trial,hold_slack_ns,0.004037
gherla_epq_trial,max_delays_ns,0.909
gherla_epq_trial,period_ns,0.909
gherla_epq_trial,power_mw,88.6979
gherla_epq_trial,setup_slack_ns,0.015285
gherla_epq_trial,synth_cells,33268
gherla_epq_trial,timed_endpoints,26824
gherla_epq_trial,wire_length_um,394312
