# srp filler and detailed routing

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage groute
set reports $build_dir/reports

# decap and filler
# A conb_1 keeps a free site each side, because its npc shape breaks npc.2 beside some
# cells, decaps among them. Those sites get fill_1, which has no npc, before the decaps.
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
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
global_connect

# detailed route, signals on met1 to met4
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.rpt
save_stage route
