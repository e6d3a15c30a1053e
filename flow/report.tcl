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

# The phasor loop (phasor to phasor) and the accumulate path (copy to term) of each lane, the
# two paths that the lane's design and the low-cut change depend on
if {$mode eq "func"} {
  set lane_paths [open $reports/${tag}_lane_paths.txt w]
  foreach lane {0 1 2} {
    set groups {phasor {} phasor_copy {} term {}}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isSequential]} continue
      set name [$inst getName]
      foreach group {phasor phasor_copy term} {
        if {[string first "gen_lane\\\[$lane\\\].u_lane/$group\\\[" $name] >= 0} {
          dict lappend groups $group [get_cells $name]
        }
      }
    }
    foreach {label from to} {loop phasor phasor accumulate phasor_copy term} {
      if {![llength [dict get $groups $from]] || ![llength [dict get $groups $to]]} {
        puts "report: lane $lane $label: registers not found"
        exit 1
      }
      set path [find_timing_paths -from [dict get $groups $from] -to [dict get $groups $to] -path_delay max]
      set slack [get_property $path slack]
      puts [format "lane %d %s slack %.3f ns" $lane $label $slack]
      puts $lane_paths [format "lane %d %s slack %.3f ns (%d to %d registers)" $lane $label $slack \
        [llength [dict get $groups $from]] [llength [dict get $groups $to]]]
    }
  }
  close $lane_paths
}
