name,figure,value
hhe,bench_step_cycles,1205
hhe,cell_area_um2,1.32098e+06
hhe,core_area_um2,3.50016e+06
hhe,die_area_um2,3.53222e+06
hhe,excepted_endpoints,0
hhe,exceptions,4
hhe,hold_slack_ns,0.081019
hhe,period_ns,7.272
hhe,power_mw,55.6717
hhe,setup_slack_ns,0.335545
hhe,synth_cells,64171
hhe,timed_endpoints,50171
hhe,wire_length_um,5.69647e+06
