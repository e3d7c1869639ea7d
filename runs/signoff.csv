name,figure,value
ddc_channel,bench_event_cycles,8218
ddc_channel,bench_trigger_latency,10
ddc_channel,cell_area_um2,279258
ddc_channel,core_area_um2,797556
ddc_channel,die_area_um2,820018
ddc_channel,excepted_endpoints,2697
ddc_channel,exceptions,5
ddc_channel,hold_slack_ns,0.006347
ddc_channel,max_delays_ns,20
ddc_channel,period_ns,10
ddc_channel,power_mw,13.793
ddc_channel,setup_slack_ns,0.070104
ddc_channel,synth_cells,19450
ddc_channel,timed_endpoints,8383
ddc_channel,wire_length_um,714956
