# Registers and span of every clock leaf net of a srp database (LEAF_DB), against the tree's
# cluster limits; writes one line per leaf to LEAF_OUT and prints the leaves over a limit

set max_registers [expr {[info exists ::env(LEAF_MAX_REGISTERS)] ? $::env(LEAF_MAX_REGISTERS) : 20}]
set max_span [expr {[info exists ::env(LEAF_MAX_SPAN)] ? $::env(LEAF_MAX_SPAN) : 60.0}]

read_db $::env(LEAF_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# leaf nets
# A leaf is a net driven by a clock buffer with at least one register clock pin on it; clock
# gates are latches but no registers. Span is the largest distance between two of its
# registers' cell centres.
set out [open $::env(LEAF_OUT) w]
puts $out "net\tdriver\tregisters\tspan_um"
set leaves 0
set over_registers 0
set over_span 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]
              && ![string match "*dlclkp*" [$master getName]]} {
      lappend points [pin_point $iterm]
    }
  }
  if {$driver eq "" || [llength $points] == 0} {
    continue
  }
  if {![string match "sky130_fd_sc_hd__clkbuf_*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set span 0.0
  foreach first $points {
    foreach second $points {
      set distance [expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1]) / $units}]
      set span [expr {max($span, $distance)}]
    }
  }
  incr leaves
  set count [llength $points]
  set name [[$driver getInst] getName]
  puts $out [format "%s\t%s\t%d\t%.1f" [$net getName] $name $count $span]
  if {$count > $max_registers} {
    incr over_registers
    puts [format "leaf %s: %d registers, over %d" $name $count $max_registers]
  }
  if {$span > $max_span} {
    incr over_span
    puts [format "leaf %s: registers span %.1f um, over %.0f um" $name $span $max_span]
  }
}
close $out
puts "leaf_limits: $leaves leaves, $over_registers over $max_registers registers, $over_span over $max_span um"
