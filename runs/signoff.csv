name,figure,value
anvil,bench_busy_end_ns,53767
anvil,bench_busy_start_ns,50887
anvil,bench_fires_per_cycle,11.921
anvil,bench_idle_end_ns,50327
anvil,bench_idle_start_ns,48827
anvil,bench_link_tokens_per_cycle,0.998
anvil,cell_area_um2,6804.28
anvil,core_area_um2,126150
anvil,die_area_um2,127735
anvil,excepted_endpoints,240
anvil,exceptions,18
anvil,hold_slack_ns,0.000314
anvil,max_delays_ns,11.0666
anvil,period_ns,1.0666
anvil,power_mw,69.7692
anvil,setup_slack_ns,0.009554
anvil,synth_cells,35644
anvil,timed_endpoints,31466
anvil,wire_length_um,506420
anvil_tile,bench_busy_end_ns,53767
anvil_tile,bench_busy_start_ns,50887
anvil_tile,bench_fires_per_cycle,11.921
anvil_tile,bench_idle_end_ns,50327
anvil_tile,bench_idle_start_ns,48827
anvil_tile,bench_link_tokens_per_cycle,0.998
anvil_tile,cell_area_um2,10250.2
anvil_tile,core_area_um2,15695.1
anvil_tile,die_area_um2,16241
anvil_tile,excepted_endpoints,4336
anvil_tile,exceptions,8
anvil_tile,hold_slack_ns,0.005608
anvil_tile,max_delays_ns,1.0666
anvil_tile,period_ns,1.0666
anvil_tile,power_mw,3.84617
anvil_tile,setup_slack_ns,0.005896
anvil_tile,synth_cells,72431
anvil_tile,timed_endpoints,37610
anvil_tile,wire_length_um,415121
