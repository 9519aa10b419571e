name,figure,value
sea_spike,bench_cycles_per_cell,160
sea_spike,bench_latency_cycles,400
sea_spike,cell_area_um2,1.94866e+06
sea_spike,core_area_um2,6.04852e+06
sea_spike,die_area_um2,6.15778e+06
sea_spike,excepted_endpoints,2056
sea_spike,exceptions,10
sea_spike,hold_slack_ns,0.24576
sea_spike,max_delays_ns,48.333
sea_spike,period_ns,8.333
sea_spike,power_mw,66.5227
sea_spike,setup_slack_ns,0.580195
sea_spike,synth_cells,114234
sea_spike,timed_endpoints,93556
sea_spike,wire_length_um,8.32707e+06
