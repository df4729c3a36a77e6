name,figure,value
lane,bench_spectrum_cycles,256
lane,cell_area_um2,378622
lane,core_area_um2,1.6594e+06
lane,die_area_um2,1.68465e+06
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.079013
lane,period_ns,7.2727
lane,power_mw,82.8435
lane,setup_slack_ns,0.1537
lane,synth_cells,20113
lane,timed_endpoints,16266
lane,wire_length_um,1.40982e+06
top,bench_spectrum_cycles,256
top,cell_area_um2,101880
top,core_area_um2,7.98412e+06
top,die_area_um2,8.10864e+06
top,excepted_endpoints,478
top,exceptions,27
top,hold_slack_ns,0.066586
top,max_delays_ns,59.0908
top,period_ns,7.2727
top,power_mw,343.994
top,setup_slack_ns,0.777421
top,synth_cells,2698
top,timed_endpoints,9610
top,wire_length_um,939552
top_swap,bench_spectrum_cycles,256
top_swap,cell_area_um2,99766.6
top_swap,core_area_um2,7.98412e+06
top_swap,die_area_um2,8.10864e+06
top_swap,excepted_endpoints,478
top_swap,exceptions,27
top_swap,hold_slack_ns,0.065338
top_swap,max_delays_ns,59.0908
top_swap,period_ns,7.2727
top_swap,power_mw,343.322
top_swap,setup_slack_ns,0.174216
top_swap,synth_cells,2698
top_swap,timed_endpoints,9610
top_swap,wire_length_um,961578
