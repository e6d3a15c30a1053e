name,figure,value
srp-base,bench_frame_cycles,926945
srp-base,cell_area_um2,476139
srp-base,core_area_um2,5.34875e+06
srp-base,die_area_um2,5.44982e+06
srp-base,excepted_endpoints,3348
srp-base,exceptions,22
srp-base,hold_slack_ns,0.033771
srp-base,max_delays_ns,33.333
srp-base,period_ns,13.333
srp-base,power_mw,109.496
srp-base,setup_slack_ns,2.04536
srp-base,synth_cells,59726
srp-base,timed_endpoints,22665
srp-base,wire_length_um,2.06192e+06
