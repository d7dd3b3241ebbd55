name,figure,value
imgpipe,bench_cycles,1014
imgpipe,cell_area_um2,8327.31
imgpipe,core_area_um2,19537.2
imgpipe,die_area_um2,21034.9
imgpipe,excepted_endpoints,736
imgpipe,exceptions,22
imgpipe,hold_slack_ns,0.009661
imgpipe,max_delays_ns,2.665
imgpipe,period_ns,0.975
imgpipe,power_mw,43.6046
imgpipe,setup_slack_ns,0.062933
imgpipe,synth_cells,55445
imgpipe,timed_endpoints,16714
imgpipe,wire_length_um,242111
imgpipe_mini,bench_cycles,1162
imgpipe_mini,cell_area_um2,529.108
imgpipe_mini,core_area_um2,2155.51
imgpipe_mini,die_area_um2,2575.41
imgpipe_mini,excepted_endpoints,212
imgpipe_mini,exceptions,22
imgpipe_mini,hold_slack_ns,0.008439
imgpipe_mini,max_delays_ns,1.44
imgpipe_mini,period_ns,0.44
imgpipe_mini,power_mw,16.1328
imgpipe_mini,setup_slack_ns,0.008074
imgpipe_mini,synth_cells,3753
imgpipe_mini,timed_endpoints,1692
imgpipe_mini,wire_length_um,10274.6
