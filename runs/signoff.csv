name,figure,value
srp-base,bench_frame_cycles,926917
srp-base,cell_area_um2,437879
srp-base,core_area_um2,5.34875e+06
srp-base,die_area_um2,5.44982e+06
srp-base,die_aspect,1.58836
srp-base,excepted_endpoints,3246
srp-base,exceptions,22
srp-base,hold_slack_ns,0.069012
srp-base,max_delays_ns,33.333
srp-base,period_ns,13.333
srp-base,power_mw,92.0366
srp-base,setup_slack_ns,2.01897
srp-base,synth_cells,60612
srp-base,timed_endpoints,21479
srp-base,wire_length_um,1.95871e+06
srp-eco,bench_frame_cycles,926917
srp-eco,cell_area_um2,438815
srp-eco,core_area_um2,5.34875e+06
srp-eco,die_area_um2,5.44982e+06
srp-eco,die_aspect,1.58836
srp-eco,eco_cells,100
srp-eco,eco_cells_removed,0
srp-eco,eco_cells_resized,0
srp-eco,excepted_endpoints,3252
srp-eco,exceptions,22
srp-eco,hold_slack_ns,0.069519
srp-eco,max_delays_ns,33.333
srp-eco,period_ns,13.333
srp-eco,power_mw,92.0799
srp-eco,setup_slack_ns,2.018
srp-eco,synth_cells,60203
srp-eco,timed_endpoints,21491
srp-eco,wire_length_um,1.96784e+06
