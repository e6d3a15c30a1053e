# srp global routing, for congestion before the clock tree

source [file join [file dirname [info script]] setup.tcl]

load_stage placed
set reports $build_dir/reports

# Layer adjustments after the closing notes for flat sky130 blocks with SRAMs: met1 and met2
# carry the cells' pins, so they keep more spare capacity than met3 and met4.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose

# congestion of the pair-bank quad's gap and canyon
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[string match "u_correlator/u_pair_bank*" [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend banks [$inst getBBox]
  }
}
set x0 [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set y0 [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set y1 [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set markers 0
set inside 0
if {[file exists $reports/groute_congestion.rpt]} {
  set report [open $reports/groute_congestion.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) \) - \( *([-0-9.]+), *([-0-9.]+)\)} $line -> mx0 my0 mx1 my1]} {
      incr markers
      if {$mx1 * $dbu > $x0 && $mx0 * $dbu < $x1 && $my1 * $dbu > $y0 && $my0 * $dbu < $y1} {
        incr inside
      }
    }
  }
  close $report
}
puts "groute: $markers congestion markers, $inside of them in the quad (gap and canyon)"

save_stage groute
