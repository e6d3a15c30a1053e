# revision A: the base layout, built from the checkout

# committed hand-off views, written by make views (flow/views.tcl)
[[rebuilt]]
committed = "views/base/srp.lef"
built = "build/flow/views/srp.lef"

[[rebuilt]]
committed = "views/base/srp_*.lib"
built = "build/flow/views/srp_*.lib"

[[rebuilt]]
committed = "views/base/srp_func.sdc"
built = "build/flow/views/srp_func.sdc"

[[rebuilt]]
committed = "views/base/srp_shift.sdc"
built = "build/flow/views/srp_shift.sdc"
