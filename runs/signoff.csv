name,figure,value
lane,bench_spectrum_cycles,256
lane,cell_area_um2,397018
lane,core_area_um2,1.68889e+06
lane,die_area_um2,1.71445e+06
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.085444
lane,period_ns,7.2727
lane,power_mw,81.9466
lane,setup_slack_ns,0.353332
lane,synth_cells,24579
lane,timed_endpoints,16256
lane,wire_length_um,1.50124e+06
top,bench_spectrum_cycles,256
top,cell_area_um2,106663
top,core_area_um2,8.10989e+06
top,die_area_um2,8.23516e+06
top,excepted_endpoints,474
top,exceptions,27
top,hold_slack_ns,0.068228
top,max_delays_ns,59.0908
top,period_ns,7.2727
top,power_mw,343.827
top,setup_slack_ns,0.493392
top,synth_cells,2659
top,timed_endpoints,9506
top,wire_length_um,946124
