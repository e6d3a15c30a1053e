# Macro places of a database, one line a macro, for comparing two revisions
# usage: CHECK_DB=... openroad -exit scripts/macro_places.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set lines {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lassign [$inst getLocation] x y
  lappend lines [format "macro %s %s %s %d %d %s" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] $x $y [$inst getPlacementStatus]]
}
if {![llength $lines]} { error "no macro in $::env(CHECK_DB)" }
puts [join [lsort $lines] "\n"]
