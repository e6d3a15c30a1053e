# srp electrical repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]

load_stage global
set reports $build_dir/reports

# repair
# Left to itself buffer_ports picks a delay cell, so the port buffers are named.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
estimate_parasitics -placement
# Wires are split at 500 um. Route run 3 left an SRAM address net of 885 um behind one
# buf_12, whose slew at the macro pin reached 0.767 ns, and such long runs into the SRAMs'
# small pin gates also break the antenna ratio.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 500

# detailed placement
# A conb_1 that abuts some cells breaks the npc.2 rule, so ties keep one site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage placed
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# timing at ss_100C_1v60, 5% derate and 0.4 ns setup uncertainty from the constraints
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_wns -digits 3
report_tns -digits 3
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/place_setup_ends.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/place_setup_paths.txt
report_checks -scenes slow -path_delay max -group_path_count 1 -format summary
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# supplies
check_power_grid -net VPWR
check_power_grid -net VGND
