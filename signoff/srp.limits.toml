# Dedza-SRP block limits, from the specification
kind = "block"
kit = "sky130hd"

# planned size ceiling: twice the 37,000-cell estimate
cells = 74000

[limits]
ir_drop_pct = 3

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# scan shift, both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# spectrum input and talker report, from the neighbouring audio DSP
[[timing.port]]
name = "spec_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# distant register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 50

# scan ports at the tester's shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_8"

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM counted at 5 mW for power and static drop
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# sustained throughput: one frame per 16 ms at 75 MHz
[[goal]]
figure = "bench_frame_cycles"
max = 1200000

# outline at RTL freeze: 45% starting utilization at 1.6:1 gives 2942.16 x 1852.32 um
[[goal]]
figure = "die_area_um2"
min = 5395000
max = 5480000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
