# srp parasitics at one extraction corner (EXTRACT_CORNER min, nom or max)
# EXTRACT_DB and EXTRACT_SPEF name another database and its SPEF, as for the electrical repair.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(EXTRACT_CORNER)
set design [expr {[info exists ::env(EXTRACT_DB)] ? $::env(EXTRACT_DB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$build_dir/6_final_$corner.spef"}]
read_db $design
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$corner.calibre
write_spef $spef
