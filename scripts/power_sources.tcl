# Feed points of the power grid for the sign-off configuration
# usage: openroad -exit scripts/power_sources.tcl (CHECK_DB names the database)
#
# The chip's grid can only join the block's met5 straps where they end at the core's east and
# west edges, since sky130 has no metal above met5. Each point is 1 um inside a strap's end.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} { continue }
      if {[$box getDX] < [$box getDY]} { continue }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend points [list [expr {[$box xMin] / double($dbu) + 1.0}] $y]
      lappend points [list [expr {[$box xMax] / double($dbu) - 1.0}] $y]
    }
  }
  if {![llength $points]} { error "no met5 strap on $net_name" }
  set entries {}
  foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    lappend entries [format {["met5", %.2f, %.2f]} {*}$point]
  }
  puts "# [llength $points] points on $net_name"
  puts "sources.$net_name = \[[join $entries {, }]\]"
}
