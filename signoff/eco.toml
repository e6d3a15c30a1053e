# revision B: the low-cut ECO on the base revision's final database
# Run from the patched copy (make eco-signoff), whose build folder is the ECO's own.

[frozen]
start = "../../flow/6_final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_regs/low_cut*", "u_regs/cfg_low_cut*"]
reason = "the two new flops of the LOW_CUT bit join an existing clk_core leaf, as the ECO plan requires"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

# committed hand-off views of revision B, written by make eco-views (flow/views.tcl)
[[rebuilt]]
committed = "views/eco/srp.lef"
built = "build/flow/views/srp.lef"

[[rebuilt]]
committed = "views/eco/srp_*.lib"
built = "build/flow/views/srp_*.lib"

[[rebuilt]]
committed = "views/eco/srp_func.sdc"
built = "build/flow/views/srp_func.sdc"

[[rebuilt]]
committed = "views/eco/srp_shift.sdc"
built = "build/flow/views/srp_shift.sdc"
