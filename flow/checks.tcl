# CI checks on a placed srp database (CHECK_DB) in one mode (CHECK_MODE)

source [file join [file dirname [info script]] setup.tcl]

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

read_corners
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
# Each object query of the constraints is repeated for every pattern on its own, so that
# one empty pattern in a list is seen too.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::all_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set patterns [lindex $args end]
    set options [lsearch -all -inline -not -exact [lrange $args 0 end-1] -quiet]
    if {[llength $args] && "-of_objects" ni $options && ![string match -* $patterns]} {
      foreach pattern $patterns {
        if {![llength [::all_COMMAND {*}$options -quiet $pattern]]} {
          fail "constraint: COMMAND $pattern matches nothing"
        }
      }
    }
    return [::all_COMMAND {*}$args]
  }]
}
read_constraints $mode 0

# unconstrained endpoints
set report $build_dir/reports/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set lines [split [string trim [read $channel]] "\n"]
close $channel

# The SRAMs' port-1 clocks sit on tie-high cells, so the timer lists them as unclocked.
# Only that warning, and only for such pins, may stand.
proc tied_high_clk1 {name} {
  if {![regexp {^(.*)/clk1$} $name -> inst_name]} { return 0 }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { return 0 }
  set net [[$inst findITerm clk1] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {[string match *__conb_1 [[[$iterm getInst] getMaster] getName]] &&
                    [[$iterm getMTerm] getName] eq "HI"}]
    }
  }
  return 0
}
set unclocked {}
set listed 0
set other {}
set in_unclocked 0
foreach line $lines {
  if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line -> count]} {
    set in_unclocked 1
    incr listed $count
  } elseif {$in_unclocked && [regexp {^  (\S+)$} $line -> pin]} {
    lappend unclocked $pin
  } elseif {$line ne ""} {
    set in_unclocked 0
    lappend other $line
  }
}
set tied 0
foreach pin $unclocked {
  if {[tied_high_clk1 $pin]} {
    incr tied
  } else {
    fail "check_setup in $mode: unclocked pin $pin is not a macro clk1 on a tie-high cell"
  }
}
if {[llength $unclocked] != $listed} {
  fail "check_setup in $mode: $listed unclocked pins announced, [llength $unclocked] listed"
}
if {[llength $other]} {
  fail "check_setup in $mode: [llength $other] other lines in $report, first: [lindex $other 0]"
}
puts "check_setup in $mode: $tied of [llength $unclocked] unclocked pins are macro clk1 pins tied high"

# macros
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height || $x % $grid || $y % $grid} {
    fail "macro $name is off the placement grid"
  }
  foreach other $macros {
    if {[$other getId] <= [$inst getId]} continue
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
        [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
# Every supply pin must be on VPWR or VGND. Cells are not legalized yet, so only the macros'
# pins are followed into the grid: some via of their net must land on each of them.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {[incr unconnected] <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
proc placed_box {inst x0 y0 x1 y1} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x y
  if {[$inst getOrient] in {MY R180}} {
    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
  }
  if {[$inst getOrient] in {MX R180}} {
    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
  }
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro [$inst getName] is turned [$inst getOrient]"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "met4"} continue
        lappend pin_boxes [placed_box $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      }
    }
    set landed 0
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        foreach pin_box $pin_boxes {
          lassign $pin_box x0 y0 x1 y1
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            set landed 1
          }
        }
      }
    }
    if {!$landed} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] reaches no via of [$net getName]"
    }
  }
}

if {[llength $failures]} {
  puts "checks ($mode): [llength $failures] failures"
  exit 1
}
puts "checks ($mode): pass"
