# Clock skew repair on routed wires, sourced by the detailed-route stage
#
# The tree is balanced on estimated wires. Once routed, its leaves spread further: at the
# sign-off run of 175af22 the clk_core registers' arrivals at the slow corner spread by
# 0.57 ns, one SRAM clock pin came 0.42 ns before its registers and a gated branch 0.27 ns
# after the ungated ones. Estimates at placement or global route were 0.08 ns rms off the
# extracted arrivals, too far to trim the tree on them. So the first detailed route is
# extracted, and each leaf and each SRAM clock buffer that clocks its sinks early gets a
# clkbuf_2 (about 0.17 ns at the slow corner) in front of it before the second route.

# parasitics of the routed wires, max at the slow corner and min at the fast one
proc extract_both {tag} {
  global build_dir
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {extraction corner} {max slow min fast} {
    define_process_corner -ext_model_index 0 $extraction
    extract_parasitics -ext_model_file $rules.$extraction.calibre
    write_spef $build_dir/skew_${tag}_$extraction.spef
  }
  foreach {extraction corner} {max slow min fast} {
    read_spef -corner $corner $build_dir/skew_${tag}_$extraction.spef
    file delete $build_dir/skew_${tag}_$extraction.spef
  }
}

# leaves
# A leaf is a clock buffer that drives register clock pins or an SRAM clk0 pin, and no
# other clock buffer. Its root is the clock port or the clock gate above it. With
# mixed_leaves set, a buffer that drives another clock buffer besides its sinks counts too.
set mixed_leaves 0
proc sink_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return [expr {$pin eq "clk0"}] }
  return [expr {$pin eq "CLK" && [$master isSequential] && ![string match *dlclkp* [$master getName]]}]
}
proc root_of {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}
proc hold_slack {inst} {
  set worst 1e3
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK clk0 clk1}} { continue }
    if {[$iterm getNet] eq "NULL"} { continue }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc leaves {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} { continue }
    set times {}
    set sinks {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[sink_pin $iterm]} {
        lappend times [arrival $iterm]
        lappend sinks [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
    if {[llength $times] && (!$buffers || $::mixed_leaves)} {
      set mean [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
      lappend result [list $inst [root_of $net] $mean $sinks]
    }
  }
  return $result
}
proc ungated_mean {leaves} {
  set sum 0.0
  set count 0
  foreach leaf $leaves {
    lassign $leaf inst root mean sinks
    if {$root ne "clk_core"} { continue }
    set sum [expr {$sum + $mean * [llength $sinks]}]
    incr count [llength $sinks]
  }
  return [expr {$sum / $count}]
}

# A clk_core leaf (ungated, or an SRAM's own buffer) more than 0.12 ns early gets one buffer,
# more than 0.3 ns early two. A leaf whose sinks have less hold slack at the fast corner than
# the buffers would take (0.07 ns each, plus 0.03 ns) is left alone and reported.
proc skew_plan {} {
  set leaf_list [leaves]
  set target [ungated_mean $leaf_list]
  puts [format "skew: %d leaves, ungated clk_core mean arrival %.3f ns at the slow corner" [llength $leaf_list] $target]
  set plan {}
  foreach leaf $leaf_list {
    lassign $leaf inst root mean sinks
    if {$root ne "clk_core"} { continue }
    set early [expr {$target - $mean}]
    if {$early <= 0.12} { continue }
    set count [expr {$early > 0.3 ? 2 : 1}]
    set slack 1e3
    foreach sink $sinks {
      set slack [expr {min($slack, [hold_slack $sink])}]
    }
    if {$slack < 0.07 * $count + 0.03} {
      puts [format "skew: %s left %.3f ns early, hold slack %.3f ns" [$inst getName] $early $slack]
      continue
    }
    lappend plan [list $inst $count]
  }
  puts "skew: [llength $plan] leaves to delay"
  return $plan
}

# clk_reg chain
# The chain ahead of the clk_reg tree was sized on estimated wires, and the routed clk_core
# tree comes out about 0.5 ns faster than estimated while the short chain does not. Route
# run 2 then clocked the clk_reg registers 1.2 ns after the clk_core registers at the slow
# corner, and shift mode missed hold the other way. The chain loses or gains clkbuf_2
# stages (0.19 ns each with their wires and the late derate) to bring the two means within
# half a stage.
proc reg_chain_change {} {
  set leaf_list [leaves]
  set core [ungated_mean $leaf_list]
  set sum 0.0
  set count 0
  foreach leaf $leaf_list {
    lassign $leaf inst root mean sinks
    if {$root ne "clk_reg"} { continue }
    set sum [expr {$sum + $mean * [llength $sinks]}]
    incr count [llength $sinks]
  }
  set gap [expr {$core - $sum / $count}]
  set change [expr {int(round($gap / 0.19))}]
  puts [format "skew: clk_reg registers %.3f ns after the clk_core registers, chain change %d" [expr {-$gap}] $change]
  return $change
}
proc change_reg_chain {change} {
  set block [ord::get_db_block]
  set chain {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_reg_delay_(\d+)$} [$inst getName] -> index]} { lappend chain [list $index $inst] }
  }
  set chain [lmap entry [lsort -integer -index 0 $chain] {lindex $entry 1}]
  set added {}
  while {$change < 0 && [llength $chain]} {
    set last [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set input_net [[$last findITerm A] getNet]
    set output_net [[$last findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $last} { continue }
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output_net
    incr change
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
  while {$change > 0 && [llength $chain]} {
    set last [lindex $chain end]
    set source [[$last findITerm X] getNet]
    set name clk_reg_delay_[expr {[regexp -inline {\d+$} [$last getName]] + 1}]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$source getITerms] {
      if {[$iterm getInst] eq $last} { continue }
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    lappend added $buffer
    incr change -1
  }
  puts "skew: clk_reg chain of [llength $chain] buffers"
  return $added
}

# The new buffers go in front of their leaves, and only they are legalized.
set skew_buffers 0
proc insert_skew_buffers {plan {chain_buffers {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
  set new_buffers {}
  foreach buffer $chain_buffers {
    dict set new_buffers [$buffer getName] 1
  }
  foreach entry $plan {
    lassign $entry leaf count
    set input [$leaf findITerm A]
    for {set n 0} {$n < $count} {incr n} {
      set branch [$input getNet]
      set name clk_skew_[incr ::skew_buffers]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$buffer findITerm A] connect $branch
      [$buffer findITerm X] connect $net
      $buffer setLocation {*}[$leaf getLocation]
      $buffer setPlacementStatus PLACED
      dict set new_buffers [$buffer getName] 1
      set input [$buffer findITerm A]
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_buffers [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} { continue }
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "skew: [dict size $new_buffers] clock buffers placed"
}

proc report_leaves {} {
  set leaf_list [leaves]
  set times {}
  foreach leaf $leaf_list {
    lassign $leaf inst root mean sinks
    if {$root eq "clk_core"} { lappend times $mean }
  }
  puts [format "skew: ungated clk_core leaf means from %.3f to %.3f ns, register mean %.3f ns" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [ungated_mean $leaf_list]]
}
