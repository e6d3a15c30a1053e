# srp global placement and scan stitching

source [file join [file dirname [info script]] setup.tcl]

load_stage scan

# The placer reads the global-route layer adjustments too, and with routability driving it
# inflated the logic and overflowed on a flat block with SRAMs. We place timing-driven at
# the logic regions' planned density and leave the adjustments to global routing.
global_placement -timing_driven -density 0.55

source [file join [file dirname [info script]] stitch.tcl]

# ties
# Synthesis drives every constant from one tie cell, so each load gets its own tie here.
set tie_cell [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0]
set tie_library [get_name [get_property $tie_cell library]]
repair_tie_fanout $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout $tie_library/sky130_fd_sc_hd__conb_1/HI
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage global
