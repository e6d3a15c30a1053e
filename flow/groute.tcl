# srp global routing, timing repair with its parasitics, and antenna diodes

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage cts
set reports $build_dir/reports

# No electrical repair here. The clock-tree stage repairs slew and capacitance with 20%
# margins. A second repair at half the limits, which route run 3 had here, crashed twice on
# the redrawn floorplan (signal 11, deep recursion in the incremental levelization of the
# timing graph after about 45,000 of 65,816 drivers), and with global-route parasitics it
# had not finished after 42 minutes.

# global route
# Layer adjustments after the closing notes for flat sky130 blocks with SRAMs: met1 and met2
# carry the cells' pins, so they keep more spare capacity than met3 and met4.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
pin_access
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# timing repair with global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# antennas
# The SRAM views carry a gate area on every input (kit_copies.sh), so their nets are repaired too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

check_placement -verbose
save_stage groute
