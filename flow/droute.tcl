# srp filler and detailed routing

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage groute
set reports $build_dir/reports

source [file join [file dirname [info script]] route_procs.tcl]
source [file join [file dirname [info script]] clock_skew.tcl]
set block [ord::get_db_block]

# first route, signals on met1 to met4
place_fill
route_design

# skew and antennas on the first route's wires
# The clock buffers and diodes go in with the fill out, and the block is then routed anew
# on the same guides, with new guides for the changed clock nets. Rerouting only the changed
# nets stopped on pins that had lost their access points (DRT-1231) and left shorts that the
# router could not clear. Each new route breaks the antenna rule on other nets, so diodes go
# on every net within 30% of the limit.
extract_both first
report_leaves
set plan [skew_plan]
set chain [reg_chain_change]
set antenna_nets [check_antennas]
puts "droute: first route, $antenna_nets nets over the antenna ratio"
proc reroute {plan chain antennas} {
  set block [ord::get_db_block]
  remove_fill
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  if {$antennas} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  }
  global_route -start_incremental
  set chain_buffers [change_reg_chain $chain]
  if {[llength $plan] || [llength $chain_buffers]} {
    insert_skew_buffers $plan $chain_buffers
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  place_fill
  route_design
}
if {[llength $plan] || $chain || $antenna_nets} {
  reroute $plan $chain $antenna_nets
}

# one more round where the second route left leaves early or broke the antenna rule again
extract_both second
report_leaves
set plan [skew_plan]
set chain [reg_chain_change]
set antenna_nets [check_antennas]
puts "droute: second route, $antenna_nets nets over the antenna ratio"
if {[llength $plan] || $chain || $antenna_nets} {
  reroute $plan $chain $antenna_nets
}

# antennas on the last route
# Each full route leaves about 15 nets over the ratio. Diodes now go on those nets, and the
# router reads its own wires back and routes only what changed. On route run 1's database 38
# nets fell to 2 and then 0 in two rounds of about 10 minutes. Wires that extraction has
# touched can't be read back (DRT-1010), so this comes before any extraction of the last route.
antenna_rounds droute $reports/route_antennas.rpt

# Extraction drops the router's patches from the database, so the route is saved before the
# last report of the leaves. Route run 3 saved it after, and sign-off found 501 min-area
# violations on met3.
save_stage route
extract_both last
report_leaves
reg_chain_change
