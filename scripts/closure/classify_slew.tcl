# Max-slew violators at ss, grouped by net
#
# Run once per stage with env SLEW_STAGE:
#   route   routed database with the extracted ss SPEF, writes slew_pins.tsv, slew_route.tsv,
#           slew_sizing.tsv, slew_diodes.tsv and slew_macros.tsv
#   cts     clock-tree database with placement estimates, reads slew_route.tsv, writes slew_cts.tsv
#   groute  global-route database, reads slew_route.tsv, writes slew_groute.tsv
# BUILD_DIR points at the flow build, SLEW_OUT at the output folder.

source [file join [file dirname [info script]] .. .. flow setup.tcl]
set_thread_count 4

set stage [expr {[info exists ::env(SLEW_STAGE)] ? $::env(SLEW_STAGE) : "route"}]
set out_dir [expr {[info exists ::env(SLEW_OUT)] ? $::env(SLEW_OUT) : [pwd]}]
set slew_limit 0.75
set slew_target 0.6
set repair_prefixes {wire place split rebuffer max_length max_cap max_slew load_slew hold clone gate_clone input output}

# procedures
proc emit {channel args} {
  puts $channel [join $args \t]
}

proc pin_name {pin} {
  get_full_name $pin
}

proc pin_master {pin} {
  if {[$pin is_top_level_port]} {
    return PORT
  }
  [[sta::sta_to_db_inst [$pin instance]] getMaster] getName
}

proc repair_prefix {inst_name} {
  global repair_prefixes
  set leaf [lindex [split $inst_name /] end]
  foreach prefix $repair_prefixes {
    if {[regexp "^${prefix}\[0-9\]+\$" $leaf]} {
      return $prefix
    }
  }
  return ""
}

proc pin_slew {pin} {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} {
    return 0
  }
  return $slew
}

proc pin_xy {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$pin is_top_level_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    lassign [sta::sta_to_db_pin $pin] iterm
    set box [$iterm getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc net_pins {net} {
  set pins {}
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_hierarchical]} continue
    lappend pins $pin
  }
  $iterator finish
  foreach port [get_ports -quiet -of_objects $net] {
    lappend pins [sta::find_pin [get_full_name $port]]
  }
  return $pins
}

proc pin_is_driver {pin} {
  set direction [sta::pin_direction $pin]
  if {[$pin is_top_level_port]} {
    return [expr {$direction in {input bidirect}}]
  }
  expr {$direction in {output bidirect tristate}}
}

# Pin and wire capacitance of a net, in pF, from report_net
proc net_caps {net_name} {
  sta::redirect_string_begin
  report_net -digits 6 $net_name
  set text [sta::redirect_string_end]
  set pin_cap 0
  set wire_cap 0
  foreach line [split $text \n] {
    if {[regexp {Pin capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $line -> low high]} {
      set pin_cap [expr {$high ne "" ? $high : $low}]
    } elseif {[regexp {Wire capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $line -> low high]} {
      set wire_cap [expr {$high ne "" ? $high : $low}]
    }
  }
  list $pin_cap $wire_cap
}

proc worst_slew {pins} {
  set worst 0
  set worst_pin ""
  foreach pin $pins {
    set slew [pin_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [pin_name $pin]
    }
  }
  list $worst $worst_pin
}

proc driver_of {pins} {
  foreach pin $pins {
    if {[pin_is_driver $pin]} {
      return $pin
    }
  }
  return ""
}

# routed stage
if {$stage eq "route"} {
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/6_final_max.spef"}]
  read_one_corner slow
  read_db $build_dir/6_final.odb
  read_constraints func 0
  read_spef $spef
  puts "max_slew_violation_count [sta::max_slew_violation_count]"

  set macro_file [open $out_dir/slew_macros.tsv w]
  emit $macro_file instance master x_min y_min x_max y_max
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    emit $macro_file [$inst getName] [[$inst getMaster] getName] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [expr {$value / double($dbu)}]}]
  }
  close $macro_file

  # violating pins, counted against the flat limit on every pin
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 6
  set text [sta::redirect_string_end]
  set violators {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} {
      if {$slew > $slew_limit} {
        lappend violators $name
      }
    }
  }
  puts "pins over $slew_limit ns: [llength $violators]"

  set pin_file [open $out_dir/slew_pins.tsv w]
  emit $pin_file pin master net slew_ns
  set nets {}
  foreach name $violators {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "violating pin $name not found"
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    emit $pin_file $name [pin_master $pin] $net_name [format %.4f [pin_slew $pin]]
    if {[lsearch -exact $nets $net_name] < 0} {
      lappend nets $net_name
    }
  }
  close $pin_file
  puts "violating nets: [llength $nets]"

  # per-net facts
  set net_file [open $out_dir/slew_route.tsv w]
  emit $net_file net driver_pin driver_master driver_prefix driver_x driver_y loads diodes srams \
    load_prefixes repair_loads pin_cap_pf wire_cap_pf worst_slew_ns worst_pin hpwl_um \
    bbox_um res_ohm load_pins
  foreach net_name $nets {
    set net [sta::find_net $net_name]
    set pins [net_pins $net]
    set driver [driver_of $pins]
    set loads {}
    set diodes 0
    set srams 0
    set load_prefixes {}
    set repair_loads 0
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [pin_xy $pin] x y
      lappend xs $x
      lappend ys $y
      if {$pin eq $driver} continue
      lappend loads $pin
      set master [pin_master $pin]
      if {$master eq "sky130_fd_sc_hd__diode_2"} {
        incr diodes
      } elseif {[string match sky130_sram_* $master]} {
        incr srams
      }
      if {![$pin is_top_level_port]} {
        set prefix [repair_prefix [get_full_name [$pin instance]]]
        if {$prefix ne ""} {
          incr repair_loads
          if {$prefix ni $load_prefixes} {
            lappend load_prefixes $prefix
          }
        }
      }
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set hpwl [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    set bbox [format "%.1f,%.1f,%.1f,%.1f" [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
    lassign [pin_xy $driver] driver_x driver_y
    set driver_prefix ""
    if {![$driver is_top_level_port]} {
      set driver_prefix [repair_prefix [get_full_name [$driver instance]]]
    }
    lassign [net_caps $net_name] pin_cap wire_cap
    lassign [worst_slew $pins] worst worst_pin
    set resistance ""
    catch {set resistance [rsz::sum_parasitic_network_resist $net]}
    set load_names [lmap pin $loads {
      if {[pin_master $pin] eq "sky130_fd_sc_hd__diode_2"} continue
      pin_name $pin
    }]
    emit $net_file $net_name [pin_name $driver] [pin_master $driver] $driver_prefix \
      [format %.2f $driver_x] [format %.2f $driver_y] [llength $loads] $diodes $srams \
      [join $load_prefixes ,] $repair_loads [format %.5f $pin_cap] [format %.5f $wire_cap] \
      [format %.4f $worst] $worst_pin [format %.1f $hpwl] $bbox $resistance [join $load_names ,]
  }
  close $net_file

  # Driver upsizing at the extracted load. The annotated parasitics stay on the net
  # when the master is swapped, so each trial sees the same wire.
  set sizing_file [open $out_dir/slew_sizing.tsv w]
  emit $sizing_file net driver_pin master trial_master trial_worst_slew_ns input_pin_cap_pf upstream_worst_slew_ns
  foreach net_name $nets {
    set net [sta::find_net $net_name]
    set pins [net_pins $net]
    set driver [driver_of $pins]
    if {[$driver is_top_level_port]} continue
    set inst [$driver instance]
    set inst_name [get_full_name $inst]
    set master [pin_master $driver]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family strength]} continue
    set trials {}
    foreach cell [get_lib_cells */${family}_*] {
      set cell_name [get_name $cell]
      if {[regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $cell_name -> trial_strength]} {
        lappend trials [list $trial_strength $cell_name]
      }
    }
    foreach trial [lsort -integer -index 0 $trials] {
      lassign $trial trial_strength cell_name
      replace_cell $inst_name $cell_name
      sta::delays_invalid
      lassign [worst_slew [net_pins $net]] trial_worst
      set input_cap 0
      set upstream 0
      foreach pin [get_pins -of_objects [get_cells $inst_name]] {
        if {[sta::pin_direction $pin] ne "input"} continue
        set input_cap [expr {max($input_cap, [get_property [lindex [get_lib_pins */$cell_name/[get_property $pin lib_pin_name]] 0] capacitance])}]
        set upstream [expr {max($upstream, [pin_slew $pin])}]
      }
      emit $sizing_file $net_name [pin_name $driver] $master $cell_name [format %.4f $trial_worst] \
        [format %.5f $input_cap] [format %.4f $upstream]
    }
    replace_cell $inst_name $master
    sta::delays_invalid
  }
  close $sizing_file
  puts "max_slew_violation_count after restore [sta::max_slew_violation_count]"

  # Diode load alone: the diodes leave the nets while the extracted wire stays.
  # This edits the netlist in memory, so it runs last and nothing is written back.
  set diode_file [open $out_dir/slew_diodes.tsv w]
  emit $diode_file net diodes worst_without_diodes_ns
  foreach net_name $nets {
    set net [sta::find_net $net_name]
    set diode_pins [lmap pin [net_pins $net] {
      if {[pin_master $pin] ne "sky130_fd_sc_hd__diode_2"} continue
      set pin
    }]
    if {$diode_pins eq ""} continue
    foreach pin $diode_pins {
      disconnect_pin $net_name [get_full_name $pin]
    }
    # The reduced parasitics are cached, so the delays must be dropped by hand.
    sta::delays_invalid
    lassign [worst_slew [net_pins $net]] worst
    emit $diode_file $net_name [llength $diode_pins] [format %.4f $worst]
  }
  close $diode_file
}

# diodes already present after global routing
if {$stage eq "groute"} {
  read_db $build_dir/groute.odb
  set route_file [open $out_dir/slew_route.tsv r]
  gets $route_file header
  set groute_file [open $out_dir/slew_groute.tsv w]
  emit $groute_file net groute_diodes
  while {[gets $route_file line] >= 0} {
    set net_name [lindex [split $line \t] 0]
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {[ {\[} ] {\]}} $net_name]]
    }
    set diodes n/a
    if {$net ne "NULL"} {
      set diodes 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
          incr diodes
        }
      }
    }
    emit $groute_file $net_name $diodes
  }
  close $route_file
  close $groute_file
}

# clock-tree stage estimate
if {$stage eq "cts"} {
  read_one_corner slow
  read_db $build_dir/cts.odb
  read_constraints func 0
  estimate_parasitics -placement

  set route_file [open $out_dir/slew_route.tsv r]
  gets $route_file header
  set columns [split $header \t]
  set net_column [lsearch $columns net]
  set driver_column [lsearch $columns driver_pin]
  set loads_column [lsearch $columns load_pins]

  set cts_file [open $out_dir/slew_cts.tsv w]
  emit $cts_file net cts_match cts_net cts_driver cts_driver_master cts_loads cts_wire_cap_pf \
    cts_pin_cap_pf cts_worst_slew_ns cts_load_slew_ns found_loads
  while {[gets $route_file line] >= 0} {
    set fields [split $line \t]
    set net_name [lindex $fields $net_column]
    set load_names [split [lindex $fields $loads_column] ,]
    set net [sta::find_net $net_name]
    set match name
    if {$net eq "NULL" || $net eq ""} {
      set net ""
      set match loads
    }

    # slew at the routed net's own (non-diode) load pins
    set found 0
    set load_slew 0
    set load_nets {}
    foreach name $load_names {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} continue
      incr found
      set load_slew [expr {max($load_slew, [pin_slew $pin])}]
      set load_net [get_full_name [get_nets -of_objects $pin]]
      if {$load_net ni $load_nets} {
        lappend load_nets $load_net
      }
    }
    if {$net eq "" && [llength $load_nets] == 1} {
      set net [sta::find_net [lindex $load_nets 0]]
    } elseif {$net eq ""} {
      set match [expr {$found ? "split" : "none"}]
    }

    if {$net ne ""} {
      set cts_net [get_full_name $net]
      set pins [net_pins $net]
      set driver [driver_of $pins]
      lassign [net_caps $cts_net] pin_cap wire_cap
      lassign [worst_slew $pins] worst
      emit $cts_file $net_name $match $cts_net [pin_name $driver] [pin_master $driver] \
        [expr {[llength $pins] - 1}] [format %.5f $wire_cap] [format %.5f $pin_cap] \
        [format %.4f $worst] [format %.4f $load_slew] $found/[llength $load_names]
    } else {
      emit $cts_file $net_name $match [join $load_nets ,] "" "" "" "" "" "" \
        [format %.4f $load_slew] $found/[llength $load_names]
    }
  }
  close $route_file
  close $cts_file
}
