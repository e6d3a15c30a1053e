# srp electrical repair on the extracted route, one round (ELEC_ROUND)

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_procs.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]

set round $::env(ELEC_ROUND)
set last_round $::env(ELEC_LAST)
set trim [expr {$round <= 2 && $::env(ELEC_CLOCK) eq "clock"}]
set reports $build_dir/reports
set ::clock_tree_built 1
read_corners
read_db $build_dir/elec.odb
exclude_cells
read_constraints
read_spef -corner slow $build_dir/elec_max.spef
read_spef -corner fast $build_dir/elec_min.spef

set block [ord::get_db_block]

# misses on the routed wires
proc report_state {tag} {
  global reports round
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "elec: round %d %s, %d pins over the slew limit, %d over the capacitance limit" \
    $round $tag $slew $capacitance]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators > $reports/elec_${round}_$tag.rpt
  return [expr {$slew + $capacitance}]
}
set misses [report_state before]
set marker [open $build_dir/elec_misses.txt w]
puts $marker $misses
close $marker
report_leaves
if {$round == $last_round} {
  puts "elec: round $round, check only"
  exit 0
}
if {!$misses && !$trim} {
  puts "elec: round $round, nothing to repair"
  exit 0
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair
# The repair reads the extracted wires. A resized driver keeps its net's wires, and a new
# repeater's nets get no parasitics until the next extraction (EST-0027), so the margins
# keep room for the reroute.
remove_fill
global_route -start_incremental
if {$trim && $round == 1} {
  trim_clock_tree
} elseif {$trim} {
  retrim_clock_tree
}
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1

# The nets of new repeaters have no extracted wires, and the first run on route run 4 left
# clkbuf_1 repeaters beside their drivers with 460 um hops to route (4.0 ns). A second repair
# on placement estimates of every net sizes those up before the route.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# changed cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set added 0
set changed_names {}
foreach inst $changed {
  dict set changed_names [$inst getName] 1
  if {![dict exists $masters [$inst getName]]} { incr added }
}
puts "elec: round $round, [expr {[llength $changed] - $added}] cells resized, $added added"

# Only the changed cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# route
# The block is routed anew on its guides, with new guides for the changed nets, as in the
# detailed-route stage. Rerouting only the changed nets left about 1,300 shorts and spacing
# violations on route run 4's database that the router could not clear in 64 iterations,
# nor after the nets that they named had lost their wires and were routed again.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
place_fill
route_design

# antennas on the last route, as in the detailed-route stage
for {set pass 1} {$pass <= 3} {incr pass} {
  set antenna_nets [check_antennas]
  puts "elec: round $round, antenna pass $pass, $antenna_nets nets over the antenna ratio"
  if {!$antenna_nets} { break }
  remove_fill
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  place_fill
  route_design
}
check_antennas -report_file $reports/elec_antennas_$round.rpt
save_stage elec
