name,figure,value
channelbill,bench_four_channel_cycles,38056
channelbill,bench_transform_cycles,6218
channelbill,bench_update_cycles,4132
channelbill,cell_area_um2,15998.6
channelbill,core_area_um2,90878.9
channelbill,die_area_um2,90878.9
channelbill,excepted_endpoints,41160
channelbill,exceptions,17
channelbill,hold_slack_ns,0.008264
channelbill,max_delays_ns,10.9766
channelbill,period_ns,0.976562
channelbill,power_mw,152.929
channelbill,setup_slack_ns,0.028819
channelbill,synth_cells,80039
channelbill,timed_endpoints,112868
channelbill,wire_length_um,1.66554e+06
channelbill_eco1,bench_four_channel_cycles,38056
channelbill_eco1,bench_transform_cycles,6218
channelbill_eco1,bench_update_cycles,4132
channelbill_eco1,cell_area_um2,16002.8
channelbill_eco1,core_area_um2,90878.9
channelbill_eco1,die_area_um2,90878.9
channelbill_eco1,excepted_endpoints,41160
channelbill_eco1,exceptions,17
channelbill_eco1,hold_slack_ns,0.008165
channelbill_eco1,max_delays_ns,10.9766
channelbill_eco1,period_ns,0.976562
channelbill_eco1,power_mw,152.936
channelbill_eco1,setup_slack_ns,0.02879
channelbill_eco1,synth_cells,80602
channelbill_eco1,timed_endpoints,112868
channelbill_eco1,wire_length_um,1.67181e+06
channelbill_eco2,bench_four_channel_cycles,38056
channelbill_eco2,bench_transform_cycles,6218
channelbill_eco2,bench_update_cycles,4132
channelbill_eco2,cell_area_um2,16069.2
channelbill_eco2,core_area_um2,90878.9
channelbill_eco2,die_area_um2,90878.9
channelbill_eco2,excepted_endpoints,41160
channelbill_eco2,exceptions,17
channelbill_eco2,hold_slack_ns,0.008166
channelbill_eco2,max_delays_ns,10.9766
channelbill_eco2,period_ns,0.976562
channelbill_eco2,power_mw,152.937
channelbill_eco2,setup_slack_ns,0.028762
channelbill_eco2,synth_cells,80438
channelbill_eco2,timed_endpoints,112868
channelbill_eco2,wire_length_um,1.67263e+06
channelbill_eco3,bench_four_channel_cycles,38056
channelbill_eco3,bench_transform_cycles,6218
channelbill_eco3,bench_update_cycles,4132
channelbill_eco3,cell_area_um2,16069.8
channelbill_eco3,core_area_um2,90878.9
channelbill_eco3,die_area_um2,90878.9
channelbill_eco3,excepted_endpoints,41160
channelbill_eco3,exceptions,17
channelbill_eco3,hold_slack_ns,0.007128
channelbill_eco3,max_delays_ns,10.9766
channelbill_eco3,period_ns,0.976562
channelbill_eco3,power_mw,152.94
channelbill_eco3,setup_slack_ns,0.028554
channelbill_eco3,synth_cells,80191
channelbill_eco3,timed_endpoints,112868
channelbill_eco3,wire_length_um,1.67356e+06
channelbill_eco4,bench_four_channel_cycles,38056
channelbill_eco4,bench_transform_cycles,6218
channelbill_eco4,bench_update_cycles,4132
channelbill_eco4,cell_area_um2,16072.2
channelbill_eco4,core_area_um2,90878.9
channelbill_eco4,die_area_um2,90878.9
channelbill_eco4,excepted_endpoints,41160
channelbill_eco4,exceptions,17
channelbill_eco4,hold_slack_ns,0.007068
channelbill_eco4,max_delays_ns,10.9766
channelbill_eco4,period_ns,0.976562
channelbill_eco4,power_mw,152.946
channelbill_eco4,setup_slack_ns,0.028575
channelbill_eco4,synth_cells,80081
channelbill_eco4,timed_endpoints,112868
channelbill_eco4,wire_length_um,1.67502e+06
