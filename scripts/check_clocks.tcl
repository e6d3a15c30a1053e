# Clock tree targets of a srp database at one corner (CHECK_DB, CHECK_CORNER, CHECK_SPEF)

# limits in ns, applied at both corners
# Register skew per clock, 3% of the 13.333 ns period as sign-off allows at port registers.
set skew_limit 0.4
# Mean of a gated phasor branch against the ungated registers, which feed it every cycle.
set gated_limit 0.2
# SRAM clk0 against the mean of the registers that feed and read it, as for register skew.
set sram_limit 0.4
# Insertion delay at any register, about a third of the period, to keep OCV on the tree small.
set insertion_limit 4.5

# setup.tcl sets the flow's thread count, and the check keeps the one of its command line.
set threads [sta::thread_count]
source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count $threads

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc finish {} {
  puts "check_clocks: [llength $::failures] failures"
  exit [expr {[llength $::failures] > 0}]
}

# inputs
set design [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {![file isfile $design]} {
  fail "database '$design' not found (CHECK_DB)"
}
if {$corner ni {slow fast}} {
  fail "corner '$corner' is neither slow nor fast (CHECK_CORNER)"
}
if {$spef ne "" && ![file isfile $spef]} {
  fail "parasitics '$spef' not found (CHECK_SPEF)"
}
if {[llength $failures]} {
  finish
}

# one corner
# Only this corner's libraries are read, because with both corners loaded the clock
# arrivals of the two get mixed in the latencies.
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

# functional mode, scan held off
set ::clock_tree_built 1
read_constraints func 0

if {$spef eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $spef

  # Tie cells and unloaded outputs may go without parasitics, but no driver of a clock net.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "parasitic annotation report not understood: [string range [string trim $annotation] 0 200]"
  }
  set clock_drivers {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[string match Found* $name] || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      fail "unannotated driver '$name' not found"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [sta::is_clock $pin]} {
      lappend clock_drivers $name
    }
  }
  if {[llength $clock_drivers]} {
    fail "[llength $clock_drivers] clock drivers have no parasitics in $spef, first [lindex $clock_drivers 0]"
  }
}

# The OCV derates are taken off, so that arrivals are this corner's own delays. Setup and
# hold sign-off apply them on top.
unset_timing_derate

set block [ord::get_db_block]
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match *dlclkp* [$master getName]]}]
}
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [mean $values] $high [expr {$high - $low}]]
}

# clock arrivals
# Every register and SRAM clock pin with the rise arrival of the clock that reaches it. A
# clock pin on a data net has arrivals too, but no clock, and is left out here.
foreach clock {clk_core clk_reg} {
  set clock_object [get_clocks -quiet $clock]
  if {![llength $clock_object]} {
    fail "clock $clock is not defined"
  } elseif {![get_property $clock_object is_propagated]} {
    fail "clock $clock is not propagated"
  }
}
set arrival {}
set clock_of {}
foreach pin [all_registers -clock_pins] {
  set name [pin_name [sta::sta_to_db_pin $pin]]
  set clocks {}
  foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
  if {[llength $clocks] > 1} {
    fail "$name is reached by [join $clocks { and }]"
    continue
  }
  if {![llength $clocks]} continue
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e3} {
    fail "$name has no arrival of $clocks ($time)"
    continue
  }
  dict set clock_of $name [lindex $clocks 0]
  dict set arrival $name $time
}

# registers by clock
# Only flops on the rising edge (pin CLK) are measured. A dfrtn (CLK_N) would fail here.
set registers {clk_core {} clk_reg {}}
set unclocked 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] ([[$inst getMaster] getName]) has no CLK pin to measure"
    continue
  }
  set pin [pin_name $iterm]
  if {![dict exists $clock_of $pin]} {
    if {[incr unclocked] <= 5} {
      fail "$pin is reached by no clock"
    }
    continue
  }
  set clock [dict get $clock_of $pin]
  if {![dict exists $registers $clock]} {
    fail "$pin is clocked by $clock"
    continue
  }
  dict lappend registers $clock $pin
}
if {$unclocked > 5} {
  fail "[expr {$unclocked - 5}] more register clock pins are reached by no clock"
}

# clock gates
# A gated branch holds the registers that a gate reaches through buffers and inverters.
# Registers behind a further gate belong to that gate.
proc branch_registers {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found [pin_name $iterm]
      } elseif {![[$inst getMaster] isSequential]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fail "clock gate [$inst getName] drives nothing"
    continue
  }
  set pins [branch_registers [$output getNet]]
  if {![llength $pins]} {
    fail "clock gate [$inst getName] reaches no register"
  }
  dict set gates [$inst getName] $pins
  foreach pin $pins { dict set gated $pin [$inst getName] }
}
if {![dict size $gates]} {
  fail "no clock gate found"
}

# insertion delay and skew
puts [format "\nclock arrival at register clock pins, %s corner, ns" $corner]
puts [format "%-56s %9s %7s %7s %7s %7s" group registers min mean max skew]
foreach clock {clk_core clk_reg} {
  set times {}
  set free_times {}
  foreach pin [dict get $registers $clock] {
    lappend times [dict get $arrival $pin]
    if {![dict exists $gated $pin]} { lappend free_times [dict get $arrival $pin] }
  }
  if {![llength $times]} {
    fail "no register of $clock found"
    continue
  }
  lassign [spread $times] low average high skew
  puts [format "%-56s %9d %7.3f %7.3f %7.3f %7.3f" $clock [llength $times] $low $average $high $skew]
  if {$skew > $skew_limit} {
    fail [format "%s register skew %.3f ns, over %.1f ns" $clock $skew $skew_limit]
  }
  if {$high > $insertion_limit} {
    fail [format "%s insertion delay %.3f ns, over %.1f ns" $clock $high $insertion_limit]
  }
  if {![llength $free_times]} {
    fail "$clock has no ungated registers"
    continue
  }
  lassign [spread $free_times] low free_mean high skew
  puts [format "%-56s %9d %7.3f %7.3f %7.3f %7.3f" "  ungated" [llength $free_times] $low $free_mean $high $skew]

  dict for {gate branch} $gates {
    set times {}
    foreach pin $branch {
      if {[dict exists $clock_of $pin] && [dict get $clock_of $pin] eq $clock} { lappend times [dict get $arrival $pin] }
    }
    if {![llength $times]} continue
    lassign [spread $times] low gate_mean high skew
    puts [format "%-56s %9d %7.3f %7.3f %7.3f %7.3f" "  $gate" [llength $times] $low $gate_mean $high $skew]
    if {abs($gate_mean - $free_mean) > $gated_limit} {
      fail [format "%s branch mean %.3f ns is %+.3f ns from the ungated registers of %s, over %.1f ns" \
        $gate $gate_mean [expr {$gate_mean - $free_mean}] $clock $gated_limit]
    }
  }
}

# SRAM clock pins
# The registers that feed an SRAM are found backwards from its port-0 inputs through logic,
# and those that read it forwards from dout0, in both cases up to the first register.
proc cone {iterms direction} {
  set found {}
  set pending $iterms
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach other [$net getITerms] {
      if {$direction eq "fanin" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      set inst [$other getInst]
      if {[is_register $inst]} {
        dict set found [pin_name [$inst findITerm CLK]] 1
      } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        foreach next [$inst getITerms] {
          if {$direction eq "fanin" ? [$next isInputSignal] : [$next isOutputSignal]} { lappend pending $next }
        }
      }
    }
  }
  return [dict keys $found]
}
proc clock_times {pins clock} {
  set times {}
  foreach pin $pins {
    if {[dict exists $::clock_of $pin] && [dict get $::clock_of $pin] eq $clock} { lappend times [dict get $::arrival $pin] }
  }
  return $times
}
proc tie_or_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "unconnected" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match *__conb_* [[[$other getInst] getMaster] getName]]} { return tied }
  }
  return "on net [$net getName]"
}

puts [format "\nSRAM clock pins against their registers, %s corner, ns" $corner]
puts [format "%-40s %7s %5s %7s %5s %7s %7s %7s" pin arrival feed mean read mean mean offset]
set port1 {}
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr srams
  set name [$inst getName]
  set clock0 [$inst findITerm clk0]
  set clock1 [$inst findITerm clk1]
  if {$clock0 eq "NULL" || $clock1 eq "NULL"} {
    fail "$name has no clk0 or clk1 pin"
    continue
  }
  dict set port1 $name/clk1 [list $clock1 ""]
  if {![dict exists $clock_of $name/clk0]} {
    fail "$name/clk0 is reached by no clock ([tie_or_net $clock0])"
    continue
  }
  set clock [dict get $clock_of $name/clk0]

  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(din0|addr0|wmask0|csb0|web0|spare_wen0)} $pin]} { lappend inputs $iterm }
    if {[string match dout0* $pin]} { lappend outputs $iterm }
  }
  set feed_times [clock_times [cone $inputs fanin] $clock]
  set read_times [clock_times [cone $outputs fanout] $clock]
  if {![llength $feed_times] || ![llength $read_times]} {
    fail "$name: [llength $feed_times] feeding and [llength $read_times] reading registers of $clock found"
    continue
  }
  set register_mean [mean [concat $feed_times $read_times]]
  set time [dict get $arrival $name/clk0]
  set offset [expr {$time - $register_mean}]
  puts [format "%-40s %7.3f %5d %7.3f %5d %7.3f %7.3f %+7.3f" $name/clk0 $time \
    [llength $feed_times] [mean $feed_times] [llength $read_times] [mean $read_times] $register_mean $offset]
  if {abs($offset) > $sram_limit} {
    fail [format "%s/clk0 arrives %+.3f ns from the mean of its registers, over %.1f ns" $name $offset $sram_limit]
  }
  dict set port1 $name/clk1 [list $clock1 $register_mean]
}
if {!$srams} {
  fail "no SRAM found"
}

# port 1
# Port 1 is tied inactive, so its clock may be on the tree or tied, and its arrival is shown
# without a limit. On a data net it would toggle with that signal.
puts "\nport 1 clock pins, not judged"
dict for {name entry} $port1 {
  lassign $entry iterm register_mean
  if {[dict exists $arrival $name]} {
    set time [dict get $arrival $name]
    set offset ""
    if {$register_mean ne ""} {
      set offset [format %+7.3f [expr {$time - $register_mean}]]
    }
    puts [format "%-40s %7.3f %29s %7s" $name $time "" $offset]
  } elseif {[tie_or_net $iterm] eq "tied"} {
    puts [format "%-40s %7s" $name tied]
  } else {
    fail "$name is reached by no clock and is not tied ([tie_or_net $iterm])"
  }
}
puts ""

finish
