name,figure,value
spey_dfe,bench_cycles_per_symbol,2
spey_dfe,cell_area_um2,1.41564e+06
spey_dfe,core_area_um2,2.93274e+06
spey_dfe,die_area_um2,3.00963e+06
spey_dfe,excepted_endpoints,12874
spey_dfe,exceptions,19
spey_dfe,hold_slack_ns,0.031363
spey_dfe,max_delays_ns,47.14
spey_dfe,period_ns,7.14
spey_dfe,power_mw,92.9316
spey_dfe,setup_slack_ns,0.114358
spey_dfe,synth_cells,85987
spey_dfe,timed_endpoints,42056
spey_dfe,wire_length_um,4.44132e+06
