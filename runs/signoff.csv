name,figure,value
ddc_channel,bench_event_cycles,8218
ddc_channel,bench_trigger_latency,10
ddc_channel,cell_area_um2,276716
ddc_channel,core_area_um2,797556
ddc_channel,die_area_um2,820018
ddc_channel,excepted_endpoints,2737
ddc_channel,exceptions,5
ddc_channel,hold_slack_ns,0.100134
ddc_channel,max_delays_ns,20
ddc_channel,period_ns,10
ddc_channel,power_mw,11.7095
ddc_channel,setup_slack_ns,0.250745
ddc_channel,synth_cells,19622
ddc_channel,timed_endpoints,8475
ddc_channel,wire_length_um,728223
weever_ddc,bench_event_cycles,8218
weever_ddc,bench_trigger_latency,10
weever_ddc,cell_area_um2,311335
weever_ddc,core_area_um2,6.63738e+06
weever_ddc,die_area_um2,6.73218e+06
weever_ddc,excepted_endpoints,5525
weever_ddc,exceptions,27
weever_ddc,hold_slack_ns,0.062519
weever_ddc,max_delays_ns,61.5
weever_ddc,period_ns,10
weever_ddc,power_mw,64.5106
weever_ddc,setup_slack_ns,0.959853
weever_ddc,synth_cells,14352
weever_ddc,timed_endpoints,14566
weever_ddc,wire_length_um,1.96317e+06
weever_ddc_eco,bench_event_cycles,8218
weever_ddc_eco,bench_trigger_latency,10
weever_ddc_eco,cell_area_um2,314361
weever_ddc_eco,core_area_um2,6.63738e+06
weever_ddc_eco,die_area_um2,6.73218e+06
weever_ddc_eco,excepted_endpoints,5661
weever_ddc_eco,exceptions,27
weever_ddc_eco,hold_slack_ns,0.057787
weever_ddc_eco,max_delays_ns,61.5
weever_ddc_eco,period_ns,10
weever_ddc_eco,power_mw,64.2136
weever_ddc_eco,setup_slack_ns,0.143079
weever_ddc_eco,synth_cells,14553
weever_ddc_eco,timed_endpoints,14776
weever_ddc_eco,wire_length_um,1.9183e+06
