# Cell swaps on the routed clock tree, timed on the same extracted parasitics at one corner
# (TREE_DB, TREE_CORNER, TREE_SPEF). Wires are unchanged, so only drive and pin load move.

set threads [sta::thread_count]
source [file join [file dirname [info script]] .. .. flow setup.tcl]
set_thread_count $threads

set corner $::env(TREE_CORNER)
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
read_db $::env(TREE_DB)
set ::clock_tree_built 1
read_constraints func 0
read_spef $::env(TREE_SPEF)
unset_timing_derate
set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match *dlclkp* [$master getName]]}]
}

# gate of each register, found once
set gate_of {}
foreach gate [$block getInsts] {
  if {![string match *dlclkp* [[$gate getMaster] getName]]} { continue }
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set gate_of [$inst getName] [$gate getName]
      } elseif {![[$inst getMaster] isSequential]} {
        set out [$inst findITerm X]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
  }
}
set core_registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [$inst findITerm CLK] eq "NULL"} { continue }
  set pin [get_pins [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk_core"} { lappend core_registers [$inst getName] }
}

proc measure {label} {
  set all {}
  set free {}
  set gated {}
  foreach name $::core_registers {
    set time [get_property [get_pins $name/CLK] arrival_max_rise]
    lappend all $time
    if {[dict exists $::gate_of $name]} {
      dict lappend gated [dict get $::gate_of $name] $time
    } else {
      lappend free $time
    }
  }
  set free_mean [expr {[tcl::mathop::+ 0.0 {*}$free] / [llength $free]}]
  set line [format "%-34s %s skew %.3f min %.3f max %.3f ungated mean %.3f" $label $::corner \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $free_mean]
  foreach gate [lsort [dict keys $gated]] {
    set times [dict get $gated $gate]
    regexp {gen_lane\\?\[(\d)} $gate -> lane
    append line [format " lane%s %+.3f" $lane [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times] - $free_mean}]]
  }
  puts "WHATIF $line"
}

proc swap {cells master} {
  set old {}
  foreach name $cells {
    set cell [get_cells $name]
    lappend old [list $name [get_name [get_lib_cells -of_objects $cell]]]
    replace_cell $cell $master
  }
  return $old
}
proc restore {old} {
  foreach entry $old {
    lassign $entry name master
    replace_cell [get_cells $name] $master
  }
}

# SRAM port-1 clock buffers, which clock a tied port
set port1_buffers {}
foreach inst [$block getInsts] {
  if {![string match sram_clkbuf_* [$inst getName]]} { continue }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "clk1"} { lappend port1_buffers [$inst getName] }
  }
}
set port1_on_late {}
foreach name $port1_buffers {
  if {[[[[$block findInst $name] findITerm A] getNet] getName] eq "clknet_5_26_0_clk_core_regs"} { lappend port1_on_late $name }
}
puts "WHATIF port-1 buffers: $port1_buffers; on clknet_5_26_0: $port1_on_late"

set earliest {clkbuf_leaf_34_clk_core_regs clkbuf_leaf_189_clk_core_regs clkbuf_leaf_150_clk_core_regs
  clkbuf_leaf_343_clk_core_regs clkbuf_leaf_358_clk_core_regs clkbuf_leaf_25_clk_core_regs}
set lane0_gate {u_correlator/gen_lane\[0\].u_lane/u_phasor_gate/u_gate}

measure baseline
foreach master {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4} {
  set old [swap $earliest $master]
  measure "6 earliest leaves to [string range $master 16 end]"
  restore $old
}
set old [swap $port1_buffers sky130_fd_sc_hd__clkbuf_2]
measure "port-1 buffers to clkbuf_2"
restore $old
foreach master {sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4} {
  set old [swap [list $lane0_gate] $master]
  measure "lane 0 gate to [string range $master 16 end]"
  restore $old
}
set old [concat [swap $earliest sky130_fd_sc_hd__clkbuf_4] [swap $port1_buffers sky130_fd_sc_hd__clkbuf_2]]
measure "both above (clkbuf_4, clkbuf_2)"
restore $old
