include = "signoff/srp.limits.toml"
name = "srp-$variant"
design = "design.json"

# 64,000 cells and 240,000 fillers over 5.4 mm2: every tool gets four times its time-out
patience = 4

[vars]
variant = "base"
# the final database and GDS, without extension
final = "build/flow/6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srp_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# ports that the locked limits leave out
[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# In shift mode the functional ports are held to the tester's 20 ns, like the scan ports.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# The SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit can drive.
# These pins are held to the constraints' 0.75 ns instead.
[[timing.macro_pin]]
name = ["*/u_sram/addr0*", "*/u_sram/addr1*", "*/u_sram/wmask0*"]
reason = "the SRAM Liberty's 0.04 ns max_transition on address and mask is below any driver of the kit; the SDC's max_transition applies"

# register-port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_req", "u_regs.cross_done", "u_regs.core_ready"]
reason = "request, done and core-ready levels of the register port, each through a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_addr", "u_reg_port.cross_we", "u_reg_port.cross_wdata"]
reason = "address, direction and data held in clk_reg registers while the request level is high; the core takes them only after its request synchronizer has passed the level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_rdata"]
reason = "read data held in core registers while the done level is high; the port captures them only after its done synchronizer has passed the level"

# resets, asserted asynchronously and released through a synchronizer of their own clock
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "core reset pin, released through the clk_core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "register-port reset pin, released through the clk_reg reset synchronizer"
