# Instance names of a flat database that a SAIF file can carry

# A SAIF name holds no '/', and read_saif looks an instance up by its name as written, so
# every instance whose name is more than a plain identifier takes one made from its database
# id. The netlist and the power session rename alike, and the result maps back to the old names.
proc plain_instance_names {} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} continue
    set plain "cell_[$inst getId]"
    if {[$block findInst $plain] ne "NULL"} {
      error "instance $plain exists already, so $name cannot take its name"
    }
    $inst rename $plain
    dict set names $plain [string map {\\ {}} $name]
  }
  return $names
}

proc original_name {names name} {
  if {[dict exists $names $name]} {
    return [dict get $names $name]
  }
  return $name
}
