# srp hand-off views: abstract LEF, and a Liberty timing model at one corner (VIEW_CORNER)

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
set extraction [dict get {slow max fast min} $corner]
set views $build_dir/views
file mkdir $views

# One corner a session: with both loaded, the fast model gets the slow clock-to-output.
read_one_corner $corner
read_db $build_dir/6_final.odb
exclude_cells
read_spef $build_dir/6_final_$extraction.spef
set ::clock_tree_built 1
read_constraints func 0

write_timing_model -library_name srp_$corner -cell_name srp $views/srp_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/srp.lef
}
