# srp final database and netlist

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage elec

# The database and the DEF are written before any extraction, which drops the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
write_sdc $build_dir/6_final.sdc
