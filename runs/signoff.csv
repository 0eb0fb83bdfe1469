name,figure,value
spey_dfe,bench_cycles_per_symbol,2
spey_dfe,cell_area_um2,1.22874e+06
spey_dfe,core_area_um2,2.61252e+06
spey_dfe,die_area_um2,2.68511e+06
spey_dfe,excepted_endpoints,11966
spey_dfe,exceptions,19
spey_dfe,hold_slack_ns,0.055139
spey_dfe,max_delays_ns,47.14
spey_dfe,period_ns,7.14
spey_dfe,power_mw,91.159
spey_dfe,setup_slack_ns,0.212019
spey_dfe,synth_cells,69915
spey_dfe,timed_endpoints,39404
spey_dfe,wire_length_um,4.24423e+06
