name,figure,value
hhe,bench_step_cycles,1205
hhe,cell_area_um2,1.31655e+06
hhe,core_area_um2,3.50016e+06
hhe,die_area_um2,3.53222e+06
hhe,excepted_endpoints,0
hhe,exceptions,3
hhe,hold_slack_ns,0.07303
hhe,period_ns,7.272
hhe,power_mw,55.1123
hhe,setup_slack_ns,0.324285
hhe,synth_cells,64171
hhe,timed_endpoints,61320
hhe,wire_length_um,5.32844e+06
hhe_eco,bench_step_cycles,1205
hhe_eco,cell_area_um2,1.31902e+06
hhe_eco,core_area_um2,3.50016e+06
hhe_eco,die_area_um2,3.53222e+06
hhe_eco,excepted_endpoints,0
hhe_eco,exceptions,3
hhe_eco,hold_slack_ns,0.073028
hhe_eco,period_ns,7.272
hhe_eco,power_mw,55.194
hhe_eco,setup_slack_ns,0.13492
hhe_eco,synth_cells,64381
hhe_eco,timed_endpoints,61422
hhe_eco,wire_length_um,5.34472e+06
hhe_fill,bench_step_cycles,1205
hhe_fill,cell_area_um2,1.31902e+06
hhe_fill,core_area_um2,3.50016e+06
hhe_fill,die_area_um2,3.53222e+06
hhe_fill,excepted_endpoints,0
hhe_fill,exceptions,3
hhe_fill,hold_slack_ns,0.073028
hhe_fill,period_ns,7.272
hhe_fill,power_mw,55.194
hhe_fill,setup_slack_ns,0.13492
hhe_fill,synth_cells,64381
hhe_fill,timed_endpoints,61422
hhe_fill,wire_length_um,5.34472e+06
hhe_pair-mx,bench_step_cycles,1205
hhe_pair-mx,cell_area_um2,350.179
hhe_pair-mx,core_area_um2,7.20323e+06
hhe_pair-mx,die_area_um2,7.25322e+06
hhe_pair-mx,excepted_endpoints,0
hhe_pair-mx,exceptions,3
hhe_pair-mx,hold_slack_ns,0.071273
hhe_pair-mx,period_ns,7.272
hhe_pair-mx,power_mw,110.537
hhe_pair-mx,setup_slack_ns,1.25765
hhe_pair-mx,synth_cells,0
hhe_pair-mx,timed_endpoints,748
hhe_pair-mx,wire_length_um,37565.7
hhe_pair-r0,bench_step_cycles,1205
hhe_pair-r0,cell_area_um2,371.952
hhe_pair-r0,core_area_um2,7.20323e+06
hhe_pair-r0,die_area_um2,7.25322e+06
hhe_pair-r0,excepted_endpoints,0
hhe_pair-r0,exceptions,3
hhe_pair-r0,hold_slack_ns,0.071559
hhe_pair-r0,period_ns,7.272
hhe_pair-r0,power_mw,110.546
hhe_pair-r0,setup_slack_ns,1.26161
hhe_pair-r0,synth_cells,0
hhe_pair-r0,timed_endpoints,748
hhe_pair-r0,wire_length_um,37604.4
