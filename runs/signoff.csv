name,figure,value
tdec,bench_frame_cycles,32348
tdec,cell_area_um2,9417.78
tdec,core_area_um2,35058.8
tdec,die_area_um2,35899.2
tdec,excepted_endpoints,0
tdec,exceptions,2
tdec,hold_slack_ns,0.001406
tdec,period_ns,1.111
tdec,power_mw,65.3608
tdec,setup_slack_ns,0.074978
tdec,synth_cells,55622
tdec,timed_endpoints,53450
tdec,wire_length_um,436767
