# srp parasitics at one extraction corner (EXTRACT_CORNER min, nom or max)

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(EXTRACT_CORNER)
read_db $build_dir/6_final.odb
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$corner.calibre
write_spef $build_dir/6_final_$corner.spef
