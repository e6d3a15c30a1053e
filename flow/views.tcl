# srp hand-off views: abstract LEF, and a Liberty timing model at one corner (VIEW_CORNER)

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
set extraction [dict get {slow max typical nom fast min} $corner]
set views $build_dir/views
file mkdir $views

# One corner a session: with both loaded, the fast model gets the slow clock-to-output.
if {$corner eq "typical"} {
  define_corners typical
  read_liberty -corner typical $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
  foreach macro $sram_macros {
    read_liberty -corner typical $kit_copies/$macro.lib
  }
} else {
  read_one_corner $corner
}
read_db $build_dir/6_final.odb
exclude_cells
read_spef $build_dir/6_final_$extraction.spef
set ::clock_tree_built 1

# The views come from the func SDC without its set_driving_cell lines. write_timing_model
# would count the clock port's driving cell into every arc, and the integrating design
# drives the ports with its own cells.
set sdc_in [open $project_dir/constraints/srp_func.sdc]
set sdc_out [open $views/srp_func_undriven.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $views/srp_func_undriven.sdc

write_timing_model -library_name srp_$corner -cell_name srp $views/srp_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/srp.lef
}
