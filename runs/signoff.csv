name,figure,value
leine_acq,bench_candidate_cycles,28079
leine_acq,bench_lanes,6
leine_acq,cell_area_um2,1.61579e+06
leine_acq,core_area_um2,4.8664e+06
leine_acq,die_area_um2,4.98885e+06
leine_acq,excepted_endpoints,3142
leine_acq,exceptions,14
leine_acq,hold_slack_ns,0.074491
leine_acq,lane_cycles,168474
leine_acq,max_delays_ns,48
leine_acq,period_ns,8
leine_acq,power_mw,139.293
leine_acq,setup_slack_ns,0.195397
leine_acq,synth_cells,87425
leine_acq,timed_endpoints,46414
leine_acq,wire_length_um,4.88915e+06
leine_acq8,bench_candidate_cycles,21039
leine_acq8,bench_lanes,8
leine_acq8,cell_area_um2,1.9717e+06
leine_acq8,core_area_um2,3.99222e+06
leine_acq8,die_area_um2,5.46964e+06
leine_acq8,excepted_endpoints,3242
leine_acq8,exceptions,14
leine_acq8,hold_slack_ns,0.066884
leine_acq8,max_delays_ns,48
leine_acq8,period_ns,8
leine_acq8,power_mw,187.521
leine_acq8,setup_slack_ns,0.208401
leine_acq8,synth_cells,107389
leine_acq8,timed_endpoints,54342
leine_acq8,wire_length_um,7.11722e+06
leine_acq8_rev1,bench_candidate_cycles,21039
leine_acq8_rev1,bench_lanes,8
leine_acq8_rev1,cell_area_um2,1.92284e+06
leine_acq8_rev1,core_area_um2,3.99222e+06
leine_acq8_rev1,die_area_um2,5.46964e+06
leine_acq8_rev1,excepted_endpoints,3450
leine_acq8_rev1,exceptions,14
leine_acq8_rev1,hold_slack_ns,0.072218
leine_acq8_rev1,max_delays_ns,48
leine_acq8_rev1,period_ns,8
leine_acq8_rev1,power_mw,193.283
leine_acq8_rev1,setup_slack_ns,0.220147
leine_acq8_rev1,synth_cells,107699
leine_acq8_rev1,timed_endpoints,56886
leine_acq8_rev1,wire_length_um,6.91288e+06
leine_acq_rev1,bench_candidate_cycles,28079
leine_acq_rev1,bench_lanes,6
leine_acq_rev1,cell_area_um2,1.59134e+06
leine_acq_rev1,core_area_um2,4.8664e+06
leine_acq_rev1,die_area_um2,4.98885e+06
leine_acq_rev1,excepted_endpoints,3334
leine_acq_rev1,exceptions,14
leine_acq_rev1,hold_slack_ns,0.07044
leine_acq_rev1,lane_cycles,168474
leine_acq_rev1,max_delays_ns,48
leine_acq_rev1,period_ns,8
leine_acq_rev1,power_mw,145.801
leine_acq_rev1,setup_slack_ns,0.164039
leine_acq_rev1,synth_cells,87631
leine_acq_rev1,timed_endpoints,48774
leine_acq_rev1,wire_length_um,4.74517e+06
