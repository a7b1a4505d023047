name,figure,value
tdec,bench_frame_cycles,32348
tdec,cell_area_um2,9431.82
tdec,core_area_um2,34994.6
tdec,die_area_um2,35834.4
tdec,excepted_endpoints,0
tdec,exceptions,2
tdec,hold_slack_ns,0.001143
tdec,period_ns,1.111
tdec,power_mw,65.5573
tdec,setup_slack_ns,0.056877
tdec,synth_cells,55087
tdec,timed_endpoints,53594
tdec,wire_length_um,442261
tdec_eco,bench_frame_cycles,32348
tdec_eco,cell_area_um2,9459.97
tdec_eco,core_area_um2,35058.8
tdec_eco,die_area_um2,35899.2
tdec_eco,excepted_endpoints,0
tdec_eco,exceptions,2
tdec_eco,hold_slack_ns,0.004991
tdec_eco,period_ns,1.111
tdec_eco,power_mw,65.4239
tdec_eco,setup_slack_ns,0.071544
tdec_eco,synth_cells,55105
tdec_eco,timed_endpoints,53594
tdec_eco,wire_length_um,443761
