# srp floorplan: outline, macros, pins, taps and blockages

source [file join [file dirname [info script]] setup.tcl]

read_views
read_corners
read_verilog $build_dir/orfs/results/sky130hd/srp/base/1_2_yosys.v
link_design srp
exclude_cells

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite unithd]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# outline
# The outline was fixed at RTL freeze: 45% starting utilization at an aspect of 1.6 gave a
# core of 6,352 sites by 673 rows. The starting utilization counts the synthesized cells with
# their scan twins, which the scan stage puts in later, and the macros, over the core area.
set core_width [expr {6352 * $site_width}]
set core_height [expr {673 * $row_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# The margins are whole sites and rows, so the core grid stays on the die's track grid.
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
initialize_floorplan -site unithd -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl
read_constraints

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_x1 $die_y1 [expr {100 * $start_utilization}]]

# macros by master and instance name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

set wide sky130_sram_2kbyte_1rw1r_32x512_8
set narrow sky130_sram_1kbyte_1rw1r_8x1024_8
set short sky130_sram_1kbyte_1rw1r_32x256_8
set macro(pair0) [find_macro $wide {u_pair_bank0/u_sram$}]
set macro(pair1) [find_macro $wide {u_pair_bank1/u_sram$}]
set macro(pair2) [find_macro $wide {u_pair_bank2/u_sram$}]
set macro(pair3) [find_macro $wide {u_pair_bank3/u_sram$}]
set macro(phase0) [find_macro $narrow {u_phase_bank0/u_sram$}]
set macro(phase1) [find_macro $narrow {u_phase_bank1/u_sram$}]
set macro(coarse) [find_macro $wide {u_coarse_power/u_sram$}]
set macro(fine) [find_macro $short {u_fine_power/u_sram$}]

set block_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr block_count }
}
if {$block_count != [array size macro]} {
  error "floorplan: $block_count macros in the netlist, [array size macro] planned"
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set halo 20.0
# Beyond the halo, a stand-off strip must keep rows of 14 um or more, or the tapcell pass
# leaves them without taps while tie cells for the port-1 pins still land there.
set standoff 40.0
set quad_gap 80.0
set data_rows 60.0
set data_channel [expr {2 * $halo + $data_rows}]

# Each macro is on the site and row grid. Top edges are then moved down by up to four rows
# to sit about 1.2 um above a multiple of 6.9 um, because other offsets overflowed global
# routing at the top pins of these SRAMs.
proc grid_x {x {round floor}} {
  global core_x0 site_width
  if {$round eq "floor"} {
    return [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  }
  return [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
}
proc grid_y {y height} {
  global core_y0 row_height
  set best_y {}
  set best_error {}
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
  for {set step 0} {$step <= 4} {incr step} {
    set candidate [expr {$y - $step * $row_height}]
    set top [expr {$candidate + $height}]
    set error [expr {abs(fmod($top, 6.9) - 1.2)}]
    if {$best_y eq "" || $error < $best_error - 1e-6} {
      set best_y $candidate
      set best_error $error
    }
  }
  return $best_y
}
proc put_macro {inst x y orientation {round floor}} {
  set x [grid_x $x $round]
  set y [grid_y $y [macro_height $inst]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# columns from west to east
set phase_width [macro_width $macro(phase0)]
set pair_width [macro_width $macro(pair0)]
set coarse_width [macro_width $macro(coarse)]
set fine_width [macro_width $macro(fine)]
set side_channel [expr {($core_width - 2 * $standoff - $phase_width - 2 * $pair_width - $quad_gap - $coarse_width) / 2}]
if {$side_channel < $data_channel} {
  error [format "floorplan: %.1f um channels beside the pair-bank quad, at least %.1f needed" $side_channel $data_channel]
}
set phase_x [expr {$core_x0 + $standoff}]
set pair_left_x [expr {$phase_x + $phase_width + $side_channel}]
set pair_right_x [expr {$pair_left_x + $pair_width + $quad_gap}]
set coarse_x [expr {$core_x1 - $standoff - $coarse_width}]
set fine_x [expr {$core_x1 - $standoff - $fine_width}]

# pair-bank quad
# All four banks stand in R0, data edge south. The lanes sit south of the quad, where the
# lower banks' data edges face them, and the upper banks' data edges face a channel as wide
# as the stacks' channels. Route run 3 left a 217 um canyon between the rows empty, and lanes
# placed into it missed setup inside the lanes by up to 14.6 ns.
set pair_height [macro_height $macro(pair0)]
set top_row_y [expr {$core_y1 - $standoff - $pair_height}]
put_macro $macro(pair0) $pair_left_x $top_row_y R0
put_macro $macro(pair1) $pair_right_x $top_row_y R0
set top_row_y [expr {[lindex [$macro(pair0) getLocation] 1] / double($dbu)}]
set bottom_row_y [expr {$top_row_y - $data_channel - $pair_height}]
put_macro $macro(pair2) $pair_left_x $bottom_row_y R0
put_macro $macro(pair3) $pair_right_x $bottom_row_y R0

# phase banks
# Mirrored in y, so that the control pins face the logic and the tied port-1 pins face the
# west edge. Both data edges face south, the upper one into the channel between them.
set phase_height [macro_height $macro(phase0)]
put_macro $macro(phase0) $phase_x [expr {$core_y1 - $standoff - $phase_height}] MY ceil
set phase_y [expr {[lindex [$macro(phase0) getLocation] 1] / double($dbu)}]
put_macro $macro(phase1) $phase_x [expr {$phase_y - $data_channel - $phase_height}] MY ceil

# power banks
set coarse_height [macro_height $macro(coarse)]
put_macro $macro(coarse) $coarse_x [expr {$core_y1 - $standoff - $coarse_height}] R0
set coarse_y [expr {[lindex [$macro(coarse) getLocation] 1] / double($dbu)}]
put_macro $macro(fine) $fine_x [expr {$coarse_y - $data_channel - [macro_height $macro(fine)]}] R0

foreach role [lsort [array names macro]] {
  set box [$macro($role) getBBox]
  puts [format "macro %-7s %-28s %-4s %9.2f %9.2f %9.2f %9.2f" $role [$macro($role) getName] \
    [$macro($role) getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# pins
# Every pin is on the south edge in the order of the audio DSP. Each group is centred under
# the unit that serves it and keeps its place in the order.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
set pin_groups [list \
  spectrum [concat [bus spec_data 32] [bus spec_bin 8] [bus spec_mic 3] spec_last spec_valid spec_ready] \
  core [list rst_core_n clk_core] \
  register [concat [bus reg_addr 8] reg_we reg_req [bus reg_wdata 32] [bus reg_rdata 32] reg_ack clk_reg rst_reg_n] \
  report [concat [bus rpt_data 32] rpt_valid rpt_ready] \
  test [concat test_mode scan_en [bus scan_in 8] [bus scan_out 8]] \
]
set pin_count 0
foreach {group names} $pin_groups { incr pin_count [llength $names] }
if {$pin_count != [llength [$block getBTerms]]} {
  error "floorplan: $pin_count pins planned, [llength [$block getBTerms]] in the netlist"
}

set pin_pitch [expr {8 * 0.46}]
set quad_centre [expr {$pair_left_x + $pair_width + $quad_gap / 2}]
set fine_centre [expr {$fine_x + $fine_width / 2}]
set group_centre [dict create \
  spectrum [expr {$phase_x + $phase_width / 2}] \
  register $quad_centre \
  report $fine_centre \
]
set next_x [expr {$core_x0 + $pin_pitch}]
set register_start [expr {$quad_centre - 38.5 * $pin_pitch}]
foreach {group names} $pin_groups {
  set count [llength $names]
  switch $group {
    core { set start [expr {($next_x + $register_start) / 2 - $pin_pitch}] }
    test { set start [expr {$next_x + 8 * $pin_pitch}] }
    default { set start [expr {[dict get $group_centre $group] - ($count - 1) * $pin_pitch / 2}] }
  }
  if {$start < $next_x} {
    set start $next_x
  }
  foreach name $names {
    # met2 tracks lie at 0.23 + 0.46 k
    set x [expr {0.23 + round(($start - 0.23) / 0.46) * 0.46}]
    place_pin -pin_name $name -layer met2 -location [list $x 1.0] -pin_size {0.28 2.0} -force_to_die_boundary
    set start [expr {$start + $pin_pitch}]
  }
  set next_x [expr {$start + 4 * $pin_pitch}]
}
if {$next_x > $die_x1} {
  error "floorplan: the pins run past the east edge"
}

# taps
# Rows inside the macro halos are cut, so no cell is placed there.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo

# soft blockages
# The placer packs logic into narrow channels between SRAMs, and global routing then
# overflows at their mouths. We keep global placement out of the quad's gap beside each
# bank row and out of the stand-off strips along the core edges. Buffers and ties can
# still be legalized there.
proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
proc macro_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach {left right} {pair0 pair1 pair2 pair3} {
  lassign [macro_box $macro($left)] x0 y0 x1 y1
  lassign [macro_box $macro($right)] rx0
  soft_blockage $x1 $y0 $rx0 $y1
}
foreach role {pair0 pair1 phase0 coarse} {
  lassign [macro_box $macro($role)] x0 y0 x1 y1
  soft_blockage [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] $core_y1
}
foreach role {phase0 phase1} {
  lassign [macro_box $macro($role)] x0 y0 x1 y1
  soft_blockage $core_x0 [expr {$y0 - $halo}] $x0 [expr {$y1 + $halo}]
}
foreach role {coarse fine} {
  lassign [macro_box $macro($role)] x0 y0 x1 y1
  soft_blockage $x1 [expr {$y0 - $halo}] $core_x1 [expr {$y1 + $halo}]
}

save_stage floorplan
