name,figure,value
lane,bench_spectrum_cycles,256
lane,cell_area_um2,522433
lane,core_area_um2,1.86344e+06
lane,die_area_um2,1.89015e+06
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.089014
lane,period_ns,7.2727
lane,power_mw,96.0446
lane,setup_slack_ns,0.181827
lane,synth_cells,31720
lane,timed_endpoints,19798
lane,wire_length_um,1.85174e+06
top,bench_spectrum_cycles,256
top,cell_area_um2,106514
top,core_area_um2,8.87957e+06
top,die_area_um2,9.01107e+06
top,excepted_endpoints,474
top,exceptions,27
top,hold_slack_ns,0.061484
top,max_delays_ns,59.0908
top,period_ns,7.2727
top,power_mw,399.918
top,setup_slack_ns,0.784615
top,synth_cells,2718
top,timed_endpoints,9506
top,wire_length_um,955502
