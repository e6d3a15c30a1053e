# srp functional mode

# clocks
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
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

# Scan is off in functional operation. Both pins must be held low by the system.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# spectrum input and talker report
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 5.3 [get_ports {spec_valid spec_data[*] spec_mic[*] spec_bin[*] spec_last rpt_ready}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {spec_valid spec_data[*] spec_mic[*] spec_bin[*] spec_last rpt_ready}]
set_output_delay {*}$core_outside -max 6.0 [get_ports {spec_ready rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {spec_ready rpt_valid rpt_data[*]}]

# register port
set reg_outside [at_mean_arrival clk_reg]
set_input_delay {*}$reg_outside -max 10.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 10.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# register port crossing, clk_reg to clk_core
# Address, data and direction stay in their holding registers while the request level is
# high, and the core reads them only after its synchronizer has passed the request. They
# must settle within one core period of that, and a hold check has no meaning on them.
set_max_delay 13.333 -ignore_clock_latency -from [get_cells {u_reg_port/cross_we* u_reg_port/cross_addr* u_reg_port/cross_wdata*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_reg_port/cross_we* u_reg_port/cross_addr* u_reg_port/cross_wdata*}] -to [get_clocks clk_core]

# The request level enters the core through a two-stage synchronizer. Its first stage is
# asynchronous to the level, so only the wire delay is bounded and hold is not checked.
set_max_delay 13.333 -ignore_clock_latency -to [get_pins u_regs/u_request_sync/first_stage*/D]
set_false_path -hold -to [get_pins u_regs/u_request_sync/first_stage*/D]

# register port crossing, clk_core to clk_reg
# The read data are held in core registers while cross_done is high, and the port captures
# them only after its synchronizer has passed cross_done. Bounded like the holding registers.
set_max_delay 13.333 -ignore_clock_latency -from [get_cells u_regs/cross_rdata*] -to [get_clocks clk_reg]
set_false_path -hold -from [get_cells u_regs/cross_rdata*] -to [get_clocks clk_reg]

# The done and ready levels enter clk_reg through two-stage synchronizers. Bounded by one
# core period without a hold check, as on the request side.
set_max_delay 13.333 -ignore_clock_latency -to [get_pins {u_reg_port/u_done_sync/first_stage*/D u_reg_port/u_ready_sync/first_stage*/D}]
set_false_path -hold -to [get_pins {u_reg_port/u_done_sync/first_stage*/D u_reg_port/u_ready_sync/first_stage*/D}]

# resets
# Both resets are asserted asynchronously and released through a synchronizer of their own
# clock. The pin is bounded by one period of that clock and has no hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# scan ports
# The chains carry data only in shift mode, which has its own constraints. In functional
# operation the scan ports are static, so they are only bounded by one core period. The
# input delay only makes the scan inputs path startpoints for that bound.
set_input_delay -clock clk_core 0.0 [get_ports scan_in[*]]
set_max_delay 13.333 -ignore_clock_latency -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_max_delay 13.333 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]
