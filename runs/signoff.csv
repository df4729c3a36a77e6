name,figure,value
lane,bench_spectrum_cycles,256
lane,cell_area_um2,513798
lane,core_area_um2,1.86344e+06
lane,die_area_um2,1.89015e+06
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.052396
lane,period_ns,7.2727
lane,power_mw,95.2086
lane,setup_slack_ns,-0.134323
lane,synth_cells,31720
lane,timed_endpoints,19798
lane,wire_length_um,1.87195e+06
