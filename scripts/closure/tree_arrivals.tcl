# Clock tree of the routed srp block at one corner (TREE_DB, TREE_CORNER, TREE_SPEF, TREE_OUT)
#
# Timing is set up exactly as check_clocks.tcl does it: this corner's libraries only,
# functional constraints with scan held off, extracted parasitics, derates removed.

set threads [sta::thread_count]
source [file join [file dirname [info script]] .. .. flow setup.tcl]
set_thread_count $threads

set design $::env(TREE_DB)
set corner $::env(TREE_CORNER)
set spef $::env(TREE_SPEF)
set out $::env(TREE_OUT)

# one corner
if {$corner eq "slow"} {
  read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
  set sram_suffix ""
} else {
  read_liberty $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
  set sram_suffix _fast
}
foreach macro $sram_macros {
  read_liberty $kit_copies/$macro$sram_suffix.lib
}
read_db $design
set ::clock_tree_built 1
read_constraints func 0
read_spef $spef
unset_timing_derate

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}
proc rise {name} {
  set time [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e3} { return nan }
  return [format %.4f $time]
}
proc slew {name} {
  set value [get_property [get_pins $name] slew_max_rise]
  if {![string is double -strict $value]} { return nan }
  return [format %.4f $value]
}
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match *dlclkp* [$master getName]]}]
}

# input pin of a tree cell that carries the clock
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *dlclkp* $master]} { return [$inst findITerm CLK] }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return $iterm }
  }
  foreach name {A A_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

# net loads from report_net
proc net_caps {net} {
  sta::redirect_string_begin
  catch {report_net -digits 5 [$net getName]}
  set text [sta::redirect_string_end]
  set pin nan
  set wire nan
  regexp {Pin capacitance:\s*([-0-9.e]+)} $text -> pin
  regexp {Wire capacitance:\s*([-0-9.e]+)} $text -> wire
  return [list $pin $wire]
}

# tree stages, one line per clock tree cell
set stage_file [open $out/stages_$corner.tsv w]
puts $stage_file [join {inst master x y input_net output_net input_pin output_pin in_arrival out_arrival in_slew out_slew fanout pin_cap wire_cap} \t]
set stage_seen {}
proc stage_line {inst} {
  if {[dict exists $::stage_seen [$inst getName]]} { return }
  dict set ::stage_seen [$inst getName] 1
  set input [clock_input $inst]
  set output [$inst findITerm [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
  if {$output eq "NULL"} { set output [$inst findITerm Y] }
  set in_name [pin_name $input]
  set out_name [pin_name $output]
  set out_net [$output getNet]
  lassign [net_caps $out_net] pin_cap wire_cap
  lassign [xy $output] x y
  puts $::stage_file [join [list [$inst getName] [[$inst getMaster] getName] [format %.2f $x] [format %.2f $y] \
    [[$input getNet] getName] [$out_net getName] $in_name $out_name [rise $in_name] [rise $out_name] \
    [slew $in_name] [slew $out_name] [expr {[llength [$out_net getITerms]] - 1}] $pin_cap $wire_cap] \t]
}

# path from a net up to its clock port, as a list of tree cells (leaf end first)
set path_cache {}
proc path_of {net} {
  set key [$net getId]
  if {[dict exists $::path_cache $key]} { return [dict get $::path_cache $key] }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    set root [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "?"}]
    set result [list $root {}]
  } else {
    set inst [$driver getInst]
    stage_line $inst
    lassign [path_of [[clock_input $inst] getNet]] root upper
    set result [list $root [linsert $upper 0 $inst]]
  }
  dict set ::path_cache $key $result
  return $result
}

# register clock pins
set register_file [open $out/registers_$corner.tsv w]
puts $register_file [join {pin clock x y arrival root gate leaf leaf_master leaf_net leaf_in_arrival leaf_out_arrival depth path} \t]
foreach inst [$block getInsts] {
  if {![is_register $inst]} { continue }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK_N] }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
  set name [pin_name $iterm]
  set clocks [lmap clock [get_property [get_pins $name] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} { continue }
  lassign [path_of [$iterm getNet]] root cells
  set gate ungated
  set depth 0
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match *dlclkp* $master]} {
      if {$gate eq "ungated"} { set gate [$cell getName] }
    } else {
      incr depth
    }
  }
  set leaf [lindex $cells 0]
  set leaf_in [pin_name [clock_input $leaf]]
  set leaf_out [pin_name [$leaf findITerm [expr {[string match *dlclkp* [[$leaf getMaster] getName]] ? "GCLK" : "X"}]]]
  lassign [xy $iterm] x y
  puts $register_file [join [list $name [lindex $clocks 0] [format %.2f $x] [format %.2f $y] [rise $name] $root $gate \
    [$leaf getName] [[$leaf getMaster] getName] [[$iterm getNet] getName] [rise $leaf_in] [rise $leaf_out] $depth \
    [join [lmap cell $cells {$cell getName}] ,]] \t]
}
close $register_file

# SRAM clock pins, for the map
set sram_file [open $out/srams_$corner.tsv w]
puts $sram_file [join {inst master x0 y0 x1 y1 clk0_x clk0_y clk0_arrival} \t]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set clock0 [$inst findITerm clk0]
  lassign [xy $clock0] cx cy
  set arrival nan
  if {[$clock0 getNet] ne "NULL"} {
    path_of [$clock0 getNet]
    set arrival [rise [pin_name $clock0]]
  }
  puts $sram_file [join [list [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] \
    [format %.2f $cx] [format %.2f $cy] $arrival] \t]
}
close $sram_file
close $stage_file

# clock ports and die
set port_file [open $out/ports_$corner.tsv w]
set die [$block getDieArea]
puts $port_file [join [list die 0 [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \t]
foreach port {clk_core clk_reg} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  puts $port_file [join [list port $port [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]] \t]
}
close $port_file
puts "tree_arrivals: done at $corner corner"
