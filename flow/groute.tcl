# srp global routing, repair with its parasitics, and antenna diodes

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage cts
set reports $build_dir/reports

# electrical repair
# Half the slew and capacitance limits: the antenna diodes that come after this repair load
# the nets further, and a routed wire runs longer than its global route. With 20% margins
# an SRAM data input reached 1.10 ns of slew behind eleven diodes (limit 0.75 ns), and an
# SRAM data output drove 41 fF (limit 27.6 fF) at the sign-off run of 175af22.
# The repair runs on placement parasitics ahead of global routing. After global routing it
# reran the router for every repeater, and on the redrawn floorplan it had not finished
# after 35 minutes; with placement parasitics at that point it crashed (signal 11).
estimate_parasitics -placement
repair_design -slew_margin 50 -cap_margin 50
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# global route
# Layer adjustments after the closing notes for flat sky130 blocks with SRAMs: met1 and met2
# carry the cells' pins, so they keep more spare capacity than met3 and met4.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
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
