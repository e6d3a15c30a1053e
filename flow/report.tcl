# srp final timing at one corner (REPORT_CORNER slow or fast) with extracted parasitics

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(REPORT_CORNER)
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
set extraction [dict get {slow max fast min} $corner]
set reports $build_dir/reports
set tag final_${mode}_$corner

read_one_corner $corner
read_db $build_dir/6_final.odb
exclude_cells
read_spef $build_dir/6_final_$extraction.spef
set ::clock_tree_built 1
read_constraints $mode 0

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/${tag}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/${tag}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_electrical.txt
