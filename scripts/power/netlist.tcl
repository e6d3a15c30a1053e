# Gate-level netlist of a stage database for the workload simulation

source [file join [file dirname [info script]] plain_names.tcl]

read_db $::env(POWER_DB)
set names [plain_instance_names]
puts "netlist: [dict size $names] instances renamed"

# Fill, tap and decap cells have supply pins only. They are taken out of this session's copy
# of the block, which is never written back, so that the simulation does not carry them.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "netlist: $removed physical-only instances left out"

write_verilog $::env(POWER_NETLIST)
