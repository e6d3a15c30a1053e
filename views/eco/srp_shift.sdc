# srp scan shift mode

# The tester drives one 20 MHz shift clock into both clock ports.
create_clock -name shift -period 50.0 [get_ports {clk_core clk_reg}]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Shift holds the scan enable high, and test mode passes both reset pins straight to the
# registers, bypassing the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {spec_valid spec_data[*] spec_mic[*] spec_bin[*] spec_last rpt_ready}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {rst_core_n rst_reg_n test_mode scan_en scan_in[*]}]
set_load 0.020 [get_ports {spec_ready rpt_valid rpt_data[*] scan_out[*]}]
set_load 0.050 [get_ports {reg_ack reg_rdata[*]}]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell of the kit can meet.
# They are held to this design limit instead.
set_max_transition 0.75 [current_design]

# scan chains
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival shift]
set_input_delay {*}$tester -max 20.0 [get_ports scan_in[*]]
set_input_delay {*}$tester -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$tester -max 20.0 [get_ports scan_out[*]]
set_output_delay {*}$tester -min 0.0 [get_ports scan_out[*]]

# functional ports
# The tester drives and strobes every other pin at the shift clock with the scan budget.
set_input_delay {*}$tester -max 20.0 [get_ports {spec_valid spec_data[*] spec_mic[*] spec_bin[*] spec_last rpt_ready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$tester -min 0.0 [get_ports {spec_valid spec_data[*] spec_mic[*] spec_bin[*] spec_last rpt_ready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$tester -max 20.0 [get_ports {spec_ready rpt_valid rpt_data[*] reg_ack reg_rdata[*]}]
set_output_delay {*}$tester -min 0.0 [get_ports {spec_ready rpt_valid rpt_data[*] reg_ack reg_rdata[*]}]

# resets
# The tester holds both reset pins inactive during shift. With the synchronizers bypassed
# they reach every register directly, so they are bounded by the scan input budget and
# have no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
