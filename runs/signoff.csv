name,figure,value
leine_acq,bench_candidate_cycles,28079
leine_acq,bench_lanes,6
leine_acq,cell_area_um2,1.56046e+06
leine_acq,core_area_um2,4.8664e+06
leine_acq,die_area_um2,4.98885e+06
leine_acq,excepted_endpoints,3324
leine_acq,exceptions,14
leine_acq,hold_slack_ns,0.064372
leine_acq,lane_cycles,168474
leine_acq,max_delays_ns,48
leine_acq,period_ns,8
leine_acq,power_mw,143.006
leine_acq,setup_slack_ns,0.202599
leine_acq,synth_cells,87635
leine_acq,timed_endpoints,48326
leine_acq,wire_length_um,4.64379e+06
leine_acq8,bench_candidate_cycles,21039
leine_acq8,bench_lanes,8
leine_acq8,cell_area_um2,1.88704e+06
leine_acq8,core_area_um2,3.99222e+06
leine_acq8,die_area_um2,5.46964e+06
leine_acq8,excepted_endpoints,3436
leine_acq8,exceptions,14
leine_acq8,hold_slack_ns,0.076813
leine_acq8,max_delays_ns,48
leine_acq8,period_ns,8
leine_acq8,power_mw,191.302
leine_acq8,setup_slack_ns,0.218169
leine_acq8,synth_cells,107495
leine_acq8,timed_endpoints,56356
leine_acq8,wire_length_um,6.76123e+06
