# Floorplan and scan targets on a placed srp database or DEF (CHECK_DB, CHECK_STAGE)

source [file join [file dirname [info script]] .. flow setup.tcl]

set design $::env(CHECK_DB)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {[file extension $design] eq ".def"} {
  read_views
  read_def $design
} else {
  read_db $design
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set halo 20.0
set standoff 40.0
set data_rows 60.0

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match *decap* [[$inst getMaster] getName]]} {
    # filler, decap and antenna diodes come after the tree and are judged by the router and sign-off
    lappend cells $inst
  }
}
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# utilization
# Starting utilization is the logic with its scan flops and the macros over the core, taps
# aside. Repair may add to it after global placement.
set logic_area 0.0
set macro_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
puts [format "utilization %.2f%% (logic %.0f um2, macros %.0f um2, core %.0f um2), aspect %.3f" \
  $utilization $logic_area $macro_area $core_area $aspect]
set ceiling [dict get {global 46.5 placed 52.0 final 56.0} $stage]
if {$utilization < 44.0 || $utilization > $ceiling} {
  fail [format "utilization %.2f%% outside 44.0%% to %.1f%% at stage %s" $utilization $ceiling $stage]
}
if {abs($aspect - 1.6) > 0.02} {
  fail [format "core aspect %.3f, planned 1.6" $aspect]
}

# macros on the grid and apart
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  lassign [$inst getLocation] x y
  set column [expr {([um $x] - $core_x0) / $site_width}]
  set row [expr {([um $y] - $core_y0) / $row_height}]
  if {abs($column - round($column)) > 1e-6 || abs($row - round($row)) > 1e-6} {
    fail "[$inst getName] is off the placement grid at ([um $x], [um $y])"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "[$inst getName] lies outside the core"
  }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getId] >= [$b getId]} continue
    lassign [box_of $a] ax0 ay0 ax1 ay1
    lassign [box_of $b] bx0 by0 bx1 by1
    set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
    if {$gap < 2 * $halo} {
      fail [format "%s and %s stand %.1f um apart, under two halos" [$a getName] [$b getName] $gap]
    }
  }
}

# keep-outs
# Global placement and the ties that follow it are not legalized yet, so cells are held out
# of the halos from detailed placement on.
set intruders 0
foreach inst [expr {$stage eq "global" ? {} : $cells}] {
  lassign [box_of $inst] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_of $macro] mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo && $x0 < $mx1 + $halo && $y1 > $my0 - $halo && $y0 < $my1 + $halo} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie in macro halos"
}

# macro edges
# For each edge we find its pins and the free depth in front of it: up to the core edge, or
# up to the next macro whose span overlaps the edge.
proc edge_pins {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  set edges {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set pin [$iterm getBBox]
    lassign [list [um [$pin xMin]] [um [$pin yMin]] [um [$pin xMax]] [um [$pin yMax]]] px0 py0 px1 py1
    if {$py0 - $y0 < 1.5} {
      dict lappend edges south $name
    } elseif {$y1 - $py1 < 1.5} {
      dict lappend edges north $name
    } elseif {$px0 - $x0 < 1.5} {
      dict lappend edges west $name
    } elseif {$x1 - $px1 < 1.5} {
      dict lappend edges east $name
    }
  }
  return $edges
}
proc free_depth {inst edge} {
  global macros core_x0 core_y0 core_x1 core_y1
  lassign [box_of $inst] x0 y0 x1 y1
  switch $edge {
    south { set depth [expr {$y0 - $core_y0}] }
    north { set depth [expr {$core_y1 - $y1}] }
    west { set depth [expr {$x0 - $core_x0}] }
    east { set depth [expr {$core_x1 - $x1}] }
  }
  set facing boundary
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of $other] ox0 oy0 ox1 oy1
    set across_x [expr {$ox1 > $x0 && $ox0 < $x1}]
    set across_y [expr {$oy1 > $y0 && $oy0 < $y1}]
    switch $edge {
      south { set distance [expr {$across_x && $oy1 <= $y0 ? $y0 - $oy1 : 1e9}] }
      north { set distance [expr {$across_x && $oy0 >= $y1 ? $oy0 - $y1 : 1e9}] }
      west { set distance [expr {$across_y && $ox1 <= $x0 ? $x0 - $ox1 : 1e9}] }
      east { set distance [expr {$across_y && $ox0 >= $x1 ? $ox0 - $x1 : 1e9}] }
    }
    if {$distance < $depth} {
      set depth $distance
      set facing macro
    }
  }
  return [list $depth $facing]
}

foreach inst $macros {
  set edges [edge_pins $inst]
  dict for {edge names} $edges {
    lassign [free_depth $inst $edge] depth facing
    set rows [expr {$facing eq "macro" ? $depth - 2 * $halo : $depth - $halo}]
    if {[lsearch -glob $names dout0*] >= 0 && $rows < $data_rows} {
      fail [format "%s: data edge %s faces %.1f um of rows, under %.0f" [$inst getName] $edge $rows $data_rows]
    }
    set tied [lsearch -regexp -all -inline $names {^(csb1|clk1|addr1)}]
    if {[llength $tied] && $facing eq "boundary" && $depth < $standoff} {
      fail [format "%s: port-1 pins on the %s edge stand %.1f um from the core edge, under %.0f" \
        [$inst getName] $edge $depth $standoff]
    }
  }
}

# port 1 held inactive
# Both pins must sit on a tie-high output. A clk1 held low would leave the port's select flop
# in its power-up state with its wordline enable open.
proc tie_level {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "unconnected" }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set driver [$other getInst]
    if {[string match *__conb_1 [[$driver getMaster] getName]]} { return [[$other getMTerm] getName] }
    return "driven by [$driver getName]/[[$other getMTerm] getName]"
  }
  return "undriven net [$net getName]"
}
foreach inst $macros {
  foreach pin {clk1 csb1} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$inst getName] has no $pin pin"
      continue
    }
    set level [tie_level $iterm]
    if {$level ne "HI"} {
      fail "[$inst getName]/$pin is not tied high ($level)"
    }
  }
}

# orientations of the pair-bank quad
foreach {pattern orientation} {u_pair_bank0/u_sram R0 u_pair_bank1/u_sram R0 u_pair_bank2/u_sram R0 u_pair_bank3/u_sram R0} {
  set found 0
  foreach inst $macros {
    if {[string match *$pattern [$inst getName]]} {
      incr found
      if {[$inst getOrient] ne $orientation} {
        fail "[$inst getName] is [$inst getOrient], planned $orientation"
      }
    }
  }
  if {$found != 1} {
    fail "$found instances match $pattern"
  }
}

# pins
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
set frozen_order [concat [bus spec_data 32] [bus spec_bin 8] [bus spec_mic 3] spec_last spec_valid spec_ready \
  rst_core_n clk_core [bus reg_addr 8] reg_we reg_req [bus reg_wdata 32] [bus reg_rdata 32] reg_ack clk_reg rst_reg_n \
  [bus rpt_data 32] rpt_valid rpt_ready test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set placed_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "pin $name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        fail "pin $name is not on the south edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > 4} {
        fail "pin $name is on [[$box getTechLayer] getName], above met4"
      }
      lappend placed_pins [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] $name]
    }
  }
}
set order {}
foreach pin [lsort -real -index 0 $placed_pins] { lappend order [lindex $pin 1] }
if {$order ne $frozen_order} {
  for {set index 0} {$index < [llength $frozen_order]} {incr index} {
    if {[lindex $order $index] ne [lindex $frozen_order $index]} break
  }
  fail "pin order differs from the frozen order at position $index: [lindex $order $index] where [lindex $frozen_order $index] belongs"
}

# routing layers
# The flow's own setting only. A DEF keeps no routing layer setting, so only the flow's
# script is read then.
set met4 [[$tech findLayer met4] getRoutingLevel]
if {$signal_layers ne "met1-met4"} {
  fail "the flow routes signals on $signal_layers"
}
if {[file extension $design] ne ".def" && [$block getMaxRoutingLayer] != $met4} {
  fail "signal routing ends on layer [$block getMaxRoutingLayer], not met4"
}
# The routed wires' layers are judged by sign-off's routing check (top layer met4), not here.

# scan chains
set scan_masters [dict values $scan_twins]
proc clock_sinks {net} {
  global scan_masters
  set flops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $scan_masters} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops [$inst getName] }
      } elseif {[regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|dlclkp)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $flops
}
set domain {}
foreach {clock name} {clk_core core clk_reg reg} {
  foreach flop [clock_sinks [[$block findBTerm $clock] getNet]] { dict set domain $flop $name }
}

# Repair may have buffered the scan nets, so a net here stands for its whole buffer tree.
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d)_} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $nets
}

set scan_enable [buffer_tree [[$block findBTerm scan_en] getNet]]
set scan_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match *sdlclkp* [$master getName]]} continue
  if {[$master getName] ni $scan_masters} {
    fail "[$inst getName] ([$master getName]) is not a scan flop"
    continue
  }
  dict set scan_flops [$inst getName] 0
  if {[[$inst findITerm SCE] getNet] ni $scan_enable} {
    fail "[$inst getName] has its scan enable off scan_en"
  }
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set members {}
  while {$net ne "NULL"} {
    set tree [buffer_tree $net]
    set reached 0
    foreach tree_net $tree {
      if {[lsearch [$tree_net getBTerms] $scan_out] >= 0} { set reached 1 }
    }
    if {$reached} break
    set next {}
    foreach tree_net $tree {
      foreach iterm [$tree_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next [$iterm getInst] }
      }
    }
    if {[llength $next] != 1} {
      fail "chain $chain: [llength $next] scan inputs on net [$net getName]"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $scan_flops [$flop getName]] && [dict get $scan_flops [$flop getName]]} {
      fail "chain $chain: [$flop getName] is on a chain twice"
      break
    }
    dict set scan_flops [$flop getName] 1
    lappend members [$flop getName]
    set net [[$flop findITerm Q] getNet]
  }
  if {$net eq "NULL"} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  set expected [expr {$chain == 7 ? "reg" : "core"}]
  foreach flop $members {
    if {![dict exists $domain $flop] || [dict get $domain $flop] ne $expected} {
      fail "chain $chain: $flop is not on the clk_$expected clock"
      break
    }
  }
  if {[string match */first_stage* [lindex $members end]]} {
    fail "chain $chain ends on the synchronizer stage [lindex $members end]"
  }
  lappend lengths [llength $members]
}
puts "scan chain lengths: $lengths"
set core_lengths [lrange $lengths 0 6]
if {[tcl::mathfunc::max {*}$core_lengths] > 1.1 * [tcl::mathfunc::min {*}$core_lengths]} {
  fail "chains 0 to 6 differ by more than 10%: $core_lengths"
}
dict for {flop chained} $scan_flops {
  if {!$chained} {
    fail "$flop is on no chain"
    break
  }
}
foreach inst $cells {
  if {![string match */first_stage* [$inst getName]] || ![dict exists $scan_flops [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
  }
  if {[llength [lsort -unique $loads]] != 1} {
    fail "synchronizer stage [$inst getName] feeds [llength [lsort -unique $loads]] instances"
  }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
