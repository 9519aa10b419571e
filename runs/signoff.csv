name,figure,value
sea_spike,bench_cycles_per_cell,160
sea_spike,bench_latency_cycles,403
sea_spike,cell_area_um2,1.92563e+06
sea_spike,core_area_um2,6.04852e+06
sea_spike,die_area_um2,6.15778e+06
sea_spike,excepted_endpoints,5932
sea_spike,exceptions,12
sea_spike,hold_slack_ns,0.12206
sea_spike,max_delays_ns,47.5
sea_spike,multicycles,3
sea_spike,period_ns,7.5
sea_spike,power_mw,77.0196
sea_spike,setup_slack_ns,0.242767
sea_spike,synth_cells,119430
sea_spike,timed_endpoints,94628
sea_spike,wire_length_um,8.45715e+06
sea_spike_eco,bench_cycles_per_cell,160
sea_spike_eco,bench_latency_cycles,400
sea_spike_eco,cell_area_um2,1.88844e+06
sea_spike_eco,core_area_um2,6.04852e+06
sea_spike_eco,die_area_um2,6.15778e+06
sea_spike_eco,excepted_endpoints,2056
sea_spike_eco,exceptions,10
sea_spike_eco,hold_slack_ns,0.114867
sea_spike_eco,max_delays_ns,48.333
sea_spike_eco,period_ns,8.333
sea_spike_eco,power_mw,70.0398
sea_spike_eco,setup_slack_ns,0.741355
sea_spike_eco,synth_cells,117583
sea_spike_eco,timed_endpoints,94524
sea_spike_eco,wire_length_um,8.2279e+06
