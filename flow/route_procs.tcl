# Filler and routing procedures shared by the detailed-route and clock stages

# decap and filler
# A conb_1 keeps a free site each side, because its npc shape breaks npc.2 beside some
# cells, decaps among them. Those sites get fill_1, which has no npc, before the decaps.
proc place_fill {} {
  set block [ord::get_db_block]
  set fill_1 [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
  set site_width [$fill_1 getWidth]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  set tie_fills 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} { continue }
    set box [$inst getBBox]
    foreach x [list [expr {[$box xMin] - $site_width}] [$box xMax]] {
      set y [$box yMin]
      set inside 0
      foreach row $rows {
        if {$y == [$row yMin] && $x >= [$row xMin] && $x + $site_width <= [$row xMax]} { set inside 1 }
      }
      if {!$inside} { continue }
      set fill [odb::dbInst_create $block $fill_1 TIE_FILL_[incr tie_fills]]
      $fill setOrient [$inst getOrient]
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
    }
  }
  puts "filler: $tie_fills fill_1 beside the ties"
  # The placer keeps its own copy of the rows from its last run in this session, so it reads
  # the database again, with the new fill_1 cells in it, before it fills. All cells are legal
  # by then and none moves.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  detailed_placement
  filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  check_placement -verbose
  global_connect
}
# remove_fillers leaves the decaps in place, and diodes then find no free sites
proc remove_fill {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__decap_* $master] || [string match sky130_fd_sc_hd__fill_* $master]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "filler: $removed decap and fill cells removed"
}
# Detailed routing. On a routed database the router can stop on a pin that has lost its
# access points (DRT-1231), on a net that it would not reroute. The wires of each such pin's
# net are then removed and the route runs again, up to four times.
proc route_design {} {
  global reports
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/route_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} { return }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} { error $message }
    foreach {- pin} $pins {
      set slash [string last / $pin]
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
      if {$inst eq "NULL"} { error "droute: instance of $pin not found" }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "droute: attempt $attempt stopped at $pin, wires of [$net getName] removed"
    }
  }
  error "droute: detailed routing stopped four times on pins without access points"
}
