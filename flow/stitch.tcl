# Scan stitching by location, after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

# clock domains
# We follow each clock port through buffers, inverters and clock gates to the flops.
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
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
      } elseif {[regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|dlclkp)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

set domain [dict create]
foreach {clock name} {clk_core core clk_reg reg} {
  foreach flop [clock_sinks [[$block findBTerm $clock] getNet]] {
    dict set domain [$flop getName] $name
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    if {![dict exists $domain [$inst getName]]} {
      error "stitch: [$inst getName] is clocked by neither clk_core nor clk_reg"
    }
    lappend flops $inst
  }
}

# Synchronizer stages stay together. The first stage's output then feeds its own second
# stage on both D and SCD, and no chain ends on a first stage.
# Timing-driven placement may have buffered the net between the stages, so we look
# through buffers.
set follower [dict create]
foreach inst $flops {
  if {![string match */first_stage* [$inst getName]]} continue
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [[$load getMaster] getName] in $scan_masters} {
        dict set follower [$inst getName] $load
      } elseif {[string match sky130_fd_sc_hd__buf_* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  if {![dict exists $follower [$inst getName]]} {
    error "stitch: synchronizer stage [$inst getName] feeds no second stage"
  }
}
set second_stages {}
dict for {first second} $follower { lappend second_stages [$second getName] }

# A unit is one flop, or a synchronizer pair, at the location of its first flop.
proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set units {core {} reg {}}
foreach inst $flops {
  set name [$inst getName]
  if {$name in $second_stages} continue
  set members [list $inst]
  if {[dict exists $follower $name]} { lappend members [dict get $follower $name] }
  dict lappend units [dict get $domain $name] [concat [location $inst] [list $members]]
}

# Chains 0 to 6 split the clk_core flops into vertical stripes of equal count. Each chain
# runs north through the west half of its stripe and back south through the east half, so
# both ends lie near the scan pins on the south edge.
# Within a half the chain crosses bands 40 um high, alternately east and west. Sorted by
# height alone, route run 3's hops zig-zagged across the half stripe, and 121 were longer
# than 200 um, several of them with met3 runs over the antenna ratio at an SCD pin.
proc order_half {units direction} {
  set bands {}
  foreach unit $units {
    dict lappend bands [expr {int(floor([lindex $unit 1] / 40.0))}] $unit
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer {*}$direction [dict keys $bands]] {
    set sort [expr {$eastward ? "-increasing" : "-decreasing"}]
    foreach unit [lsort -real $sort -index 0 [dict get $bands $band]] {
      lappend order {*}[lindex $unit 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}
proc order_stripe {units} {
  set units [lsort -real -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set west [order_half [lrange $units 0 [expr {$half - 1}]] -increasing]
  set east [order_half [lrange $units $half end] -decreasing]
  return [concat $west $east]
}

set core_units [lsort -real -index 0 [dict get $units core]]
set core_flops 0
foreach unit $core_units { incr core_flops [llength [lindex $unit 2]] }
set chains {}
set stripe {}
set count 0
set filled 0
foreach unit $core_units {
  lappend stripe $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= round(($filled + 1) * $core_flops / 7.0) && $filled < 6} {
    lappend chains [order_stripe $stripe]
    set stripe {}
    incr filled
  }
}
lappend chains [order_stripe $stripe]
lappend chains [order_stripe [dict get $units reg]]

# connections
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SCD] connect $net
    set net [net_of [$flop findITerm Q] "[$flop getName]_scan"]
  }

  # The RTL ties the scan outputs low. The port leaves its tie net for the chain's last flop.
  # The tie's output buffer and net go too: left behind, the net keeps the port's name, and
  # the written netlist then drives scan_out twice.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set driver [$tie_net getFirstOutput]
    odb::dbNet_destroy $tie_net
    set tie_net "NULL"
    if {$driver ne "NULL" && [string match sky130_fd_sc_hd__buf_* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      set tie_net [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
    }
  }
  puts [format "stitch: chain %d, %d flops" $chain [llength [lindex $chains $chain]]]
}

# ties left without a load
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
