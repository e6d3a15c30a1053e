# srp scan replacement: every flop becomes its scan twin

source [file join [file dirname [info script]] setup.tcl]

load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# We rebuild each flop under its own name with the scan master, because swapMaster needs
# equal pin lists. SCD stays open until the chains are stitched after global placement.
set replaced 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $inst_name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr replaced
  } elseif {![string match *sdlclkp* $name] && [lsearch -exact [dict values $scan_twins] $name] < 0} {
    lappend unknown "[$inst getName] ($name)"
  }
}
if {[llength $unknown]} {
  error "scan: no scan twin for [llength $unknown] registers: [lrange $unknown 0 9]"
}
puts "scan: $replaced flops replaced by their scan twins"

global_connect
save_stage scan
