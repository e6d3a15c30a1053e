# srp revision B: the LOW_CUT bit on the routed base database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_procs.tcl]

set base_dir $::env(ECO_BASE_DIR)
set reports $build_dir/reports
set ::clock_tree_built 1
read_corners
read_db $base_dir/6_final.odb
exclude_cells
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental

# registers of the base revision
# Each is found by its RTL name, which synthesis keeps in the instance name.
proc register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] registers match $pattern" }
  return [lindex $found 0]
}
proc q_net {inst} { return [[$inst findITerm Q] getNet] }
proc bit {name index} { return "$name\\\\?\\\[$index\\\\?\\\]" }

set request_seen [register {u_regs/u_request_sync/q\$}]
set cross_done [register {u_regs/cross_done\$}]
set window_req [register {u_regs/window_req\$}]
set apply [register {u_regs/apply\$}]
set grid [register {u_regs/grid\$}]
set read_bit [register "u_regs/[bit cross_rdata 2]\\\$"]
set frame_start [register {u_frame_ctrl/(frame_start|build_start)\$}]
set cross_we [register {u_reg_port/cross_we\$}]
set write_bit [register "u_reg_port/[bit cross_wdata 2]\\\$"]
set address {}
for {set index 0} {$index < 8} {incr index} {
  lappend address [q_net [register "u_reg_port/[bit cross_addr $index]\\\$"]]
}
set issue_bin {}
for {set index 0} {$index < 7} {incr index} {
  lappend issue_bin [q_net [register "u_correlator/[bit issue_bin $index]\\\$"]]
}

# new cells
# Every cell and net of the change carries the eco_ prefix, apart from the two registers and
# their outputs, which keep the RTL's names. A cell never shares a net's name, because the
# Verilog netlist can't hold both. A cell starts at the place of the instance it
# serves. An input taken from a base net whose driver is more than 150 um away goes through a
# tap buffer beside that driver, so the base net keeps its load and length.
set new_cells {}
set new_nets {}
set changed_nets {}
set taps {}
proc new_net {name} {
  global changed_nets new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend changed_nets $net
  dict set new_nets $net 1
  return $net
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}
proc place_cell {master name near} {
  global db block new_cells
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}
proc tap {net near} {
  global taps new_nets changed_nets
  if {[dict exists $new_nets $net]} { return $net }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [distance [$driver getInst] $near] <= 150} { return $net }
  if {![dict exists $taps $net]} {
    set index [dict size $taps]
    set tapped [new_net eco_tap_$index]
    set buffer [place_cell buf_2 eco_tap_buffer_$index [$driver getInst]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tapped
    lappend changed_nets $net
    dict set taps $net $tapped
  }
  return [dict get $taps $net]
}
proc new_cell {master name near pins} {
  global changed_nets
  set inst [place_cell $master $name $near]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isInputSignal] && $pin ni {CLK RESET_B SCE SCD}} { set net [tap $net $near] }
    $iterm connect $net
    if {$net ni $changed_nets} { lappend changed_nets $net }
  }
  return $inst
}

# CONTROL bit 2 and its shadow
# The live bit is written like grid (bit 0), when a register write to CONTROL is performed.
# ADDR_CONTROL is 8'h01, and a write excludes a window read, so perform is the pending request.
set upper_zero [new_net eco_address_upper_zero]
set lower_zero [new_net eco_address_lower_zero]
set is_control [new_net eco_is_control]
set idle [new_net eco_idle]
set write_control [new_net eco_write_control]
set read_control [new_net eco_read_control]
set low_cut [new_net u_regs/low_cut]
set low_cut_next [new_net eco_low_cut_next]
set cfg_low_cut [new_net cfg_low_cut]
set cfg_low_cut_next [new_net eco_cfg_low_cut_next]
set load [new_net eco_shadow_load]
set holding [register "u_reg_port/[bit cross_addr 0]\\\$"]
new_cell nor4_1 eco_address_upper $holding [list A [lindex $address 4] B [lindex $address 5] C [lindex $address 6] D [lindex $address 7] Y $upper_zero]
new_cell nor3_1 eco_address_lower $holding [list A [lindex $address 1] B [lindex $address 2] C [lindex $address 3] Y $lower_zero]
new_cell and3_1 eco_address_control $holding [list A [lindex $address 0] B $upper_zero C $lower_zero X $is_control]
new_cell nor2_1 eco_request_idle $cross_done [list A [q_net $cross_done] B [q_net $window_req] Y $idle]
new_cell and4_1 eco_write_decode $grid [list A [q_net $request_seen] B $idle C [q_net $cross_we] D $is_control X $write_control]
new_cell mux2_1 eco_low_cut_mux $grid [list A0 $low_cut A1 [q_net $write_bit] S $write_control X $low_cut_next]
new_cell and2_1 eco_shadow_decode $grid [list A [q_net $frame_start] B [q_net $apply] X $load]
new_cell mux2_1 eco_cfg_low_cut_mux $grid [list A0 $cfg_low_cut A1 $low_cut S $load X $cfg_low_cut_next]

# the two flops, on grid's clock leaf, reset and scan enable
set flop_pins {}
foreach pin {CLK RESET_B SCE} {
  lappend flop_pins $pin [[$grid findITerm $pin] getNet]
}
set low_cut_flop [new_cell sdfrtp_1 "u_regs/low_cut\$_DFFE_PN0P_" $grid [concat $flop_pins [list D $low_cut_next Q $low_cut]]]
set cfg_flop [new_cell sdfrtp_1 "u_regs/cfg_low_cut\$_DFFE_PN0P_" $grid [concat $flop_pins [list D $cfg_low_cut_next Q $cfg_low_cut]]]

# scan: both flops follow grid in its chain
set grid_q [q_net $grid]
set scan_next {}
foreach iterm [$grid_q getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { lappend scan_next $iterm }
}
if {[llength $scan_next] != 1} { error "eco: grid drives [llength $scan_next] scan inputs" }
[lindex $scan_next 0] disconnect
[lindex $scan_next 0] connect $cfg_low_cut
[$low_cut_flop findITerm SCD] connect $grid_q
[$cfg_flop findITerm SCD] connect $low_cut
lappend changed_nets $grid_q

# read-back: CONTROL reads low_cut on bit 2
set read_next [[$read_bit findITerm D] getNet]
set read_value [new_net eco_read_bit_next]
new_cell and4_1 eco_read_decode $read_bit [list A [q_net $request_seen] B $idle C $is_control D $low_cut X $read_control]
new_cell or2_1 eco_read_merge $read_bit [list A $read_next B $read_control X $read_value]
[$read_bit findITerm D] disconnect
[$read_bit findITerm D] connect $read_value
lappend changed_nets $read_next

# term cut
# A bin's term is registered four cycles after the bin is issued, so the term registers of
# bins 4 to 7 load while issue_bin is 4 to 7 (bits 6 to 3 zero, bit 2 one). They then load
# zero. One buffer a lane drives that lane's 21 term gates.
set bin_high_zero [new_net eco_bin_high_zero]
set term_cut [new_net eco_term_cut]
set anchor [register "u_correlator/[bit issue_bin 2]\\\$"]
new_cell nor4_1 eco_bin_high $anchor [list A [lindex $issue_bin 3] B [lindex $issue_bin 4] C [lindex $issue_bin 5] D [lindex $issue_bin 6] Y $bin_high_zero]
new_cell and3_1 eco_term_cut_gate $anchor [list A $bin_high_zero B [lindex $issue_bin 2] C $cfg_low_cut X $term_cut]

set lane_terms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp "gen_lane\\\\?\\\[(\\d+)\\\\?\\\]\\.u_lane/[bit term {(\d+)}]\\\$" [$inst getName] -> lane index]} {
    dict lappend lane_terms $lane [list $index $inst]
  }
}
if {![dict size $lane_terms]} { error "eco: no term registers found" }
set gates 0
foreach lane [lsort -integer [dict keys $lane_terms]] {
  set terms [lsort -integer -index 0 [dict get $lane_terms $lane]]
  if {[llength $terms] != 21} { error "eco: lane $lane has [llength $terms] term registers" }
  set lane_cut [new_net eco_term_cut_$lane]
  new_cell buf_4 eco_term_cut_buffer_$lane [lindex $terms 10 1] [list A $term_cut X $lane_cut]
  foreach entry $terms {
    lassign $entry index flop
    set term_next [[$flop findITerm D] getNet]
    set gated [new_net eco_term_${lane}_$index]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $gated
    lappend changed_nets $term_next
    new_cell and2b_1 eco_term_gate_${lane}_$index $flop [list A_N $lane_cut B $term_next X $gated]
    incr gates
  }
}
puts "eco: [dict size $lane_terms] lanes, $gates term gates"

# repeaters
# A new net runs to any load more than 400 um from its driver through buf_4 repeaters
# spaced evenly on the straight line between them. Unbuffered, the shadow's run of about
# 1,400 um to the term-cut gate had 3.3 ns of slew against the 0.75 ns limit.
set repeaters 0
foreach net [dict keys $new_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set source [$driver getInst]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set load [$iterm getInst]
    set length [distance $source $load]
    if {$length <= 400} { continue }
    set count [expr {int(ceil($length / 400.0)) - 1}]
    lassign [$source getLocation] x0 y0
    lassign [$load getLocation] x1 y1
    set upstream $net
    for {set step 1} {$step <= $count} {incr step} {
      set name eco_repeater_[incr repeaters]
      set downstream [new_net ${name}_net]
      set buffer [place_cell buf_4 $name $source]
      $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $step / ($count + 1.0))}] \
        [expr {round($y0 + ($y1 - $y0) * $step / ($count + 1.0))}]
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm X] connect $downstream
      set upstream $downstream
    }
    $iterm disconnect
    $iterm connect $upstream
  }
}
puts "eco: [llength $new_cells] cells added, $repeaters of them repeaters, [dict size $taps] taps"

# drive strengths
# Each new cell that drives a net takes the smallest size of its function whose slew stays
# under 0.3 ns on every pin of that net, at the slow corner, with the wires estimated from
# the cells' places. Route run 5's revision B kept the smallest sizes and added 14 slew
# misses of its own on extracted wires (up to 1.134 ns behind eco_request_idle, a nor2_1),
# and routed wires came out up to 3.5 times the estimated slew where they detour round a
# pair bank. Only the ECO's own cells change size; base cells keep theirs.
set resized [size_drivers $new_cells 0.3 placement]
set worst_cell {}
set worst_slew 0.0
foreach inst $new_cells {
  set slew [net_slew $inst]
  if {$slew > $worst_slew} { set worst_slew $slew; set worst_cell [$inst getName] }
}
puts [format "eco: %d cells resized, worst estimated slew %.3f ns on the net of %s" [dict size $resized] $worst_slew $worst_cell]

# placement
# Each new cell takes the nearest run of abutting decap and fill cells that is wide enough
# for it, within two rows if there is one, else further out. Only those fill cells go, and the rest of the fill and every
# base cell stay where they were.
set fill_rows {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__decap_* $name] || [string match sky130_fd_sc_hd__fill_* $name]} {
    dict lappend fill_rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst]
  }
}
dict for {row_y cells} $fill_rows {
  dict set fill_rows $row_y [lsort -integer -index 0 $cells]
}
set row_height [[$db findMaster sky130_fd_sc_hd__fill_1] getHeight]
set removed_fill 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach reach {2 8 32 128} {
  foreach row_y [dict keys $fill_rows] {
    if {abs($row_y - $y) > $reach * $row_height} { continue }
    set cells [dict get $fill_rows $row_y]
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $cells $first 0]
      set end [lindex $cells $first 1]
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $cells [expr {$last + 1}] 0] == $end} {
        incr last
        set end [lindex $cells $last 1]
      }
      if {$end - $start < $width} { continue }
      set distance [expr {abs($start - $x) + abs($row_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $row_y $first $last]
      }
    }
  }
  if {$best ne {}} { break }
  }
  if {$best eq {}} { error "eco: no room for [$inst getName]" }
  lassign $best distance row_y first last
  set cells [dict get $fill_rows $row_y]
  set orientation [[lindex $cells $first 2] getOrient]
  set start [lindex $cells $first 0]
  for {set index $first} {$index <= $last} {incr index} {
    odb::dbInst_destroy [lindex $cells $index 2]
    incr removed_fill
  }
  dict set fill_rows $row_y [lreplace $cells $first $last]
  $inst setOrient $orientation
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
}
puts "eco: $removed_fill decap and fill cells removed"
filler_placement -prefix ECO_FILL_ {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# routing of the changed nets only
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
route_design

# antennas, as in the detailed-route stage
# Route run 5's revision B stopped here twice (DPL-0036) while only the fill near each gate
# gave way and every other cell was locked, so all fill comes out for the diodes.
antenna_rounds eco $reports/route_antennas.rpt
save_stage route
