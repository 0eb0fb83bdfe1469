name,figure,value
spey_dfe,bench_cycles_per_symbol,2
spey_dfe,cell_area_um2,1.26057e+06
spey_dfe,core_area_um2,2.61252e+06
spey_dfe,die_area_um2,2.68511e+06
spey_dfe,excepted_endpoints,2892
spey_dfe,exceptions,17
spey_dfe,hold_slack_ns,0.035345
spey_dfe,max_delays_ns,47.14
spey_dfe,multicycles,3
spey_dfe,period_ns,7.14
spey_dfe,power_mw,94.6815
spey_dfe,setup_slack_ns,0.004567
spey_dfe,synth_cells,69581
spey_dfe,timed_endpoints,46716
spey_dfe,wire_length_um,4.61561e+06
