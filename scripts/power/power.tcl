# Power of a stage database with the workload's SAIF activity

# setup.tcl sets the flow's thread count, and the estimate keeps the one of its command line.
set threads [sta::thread_count]
source [file join [file dirname [info script]] .. .. flow setup.tcl]
set_thread_count $threads
source [file join [file dirname [info script]] plain_names.tcl]

set out $::env(POWER_OUT)
proc fail {message} {
  puts "POWER FAIL $message"
  exit 1
}

# typical corner
read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach macro $sram_macros {
  read_liberty $::env(POWER_VIEWS)/$macro.lib
}
read_db $::env(POWER_DB)

# functional mode, scan held off
# The sign-off command names the mode and corner to the SDC in these variables.
foreach {name value} {SIGNOFF_MODE func SIGNOFF_CORNER tt_025C_1v80 SIGNOFF_ROLE typical} {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
read_constraints func 0

# parasitics
set spef $::env(POWER_SPEF)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
report_parasitic_annotation

# activity
# The SPEF and the SDC name the instances as the database does, so both are read first.
set names [plain_instance_names]
if {[catch {read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)} message]} {
  fail "SAIF $::env(POWER_SAIF) not read: $message"
}

# Every connected signal pin of a cell counts, as in the sign-off's power check. The share is
# taken from the SAIF annotation itself: on the clock network the timer uses the clock's own
# activity, so a pin's reported activity does not show where it came from.
set pins 0
foreach inst [sta::network_leaf_instances] {
  set liberty [expr {[$inst liberty_cell] ne "NULL"}]
  set pin_iterator [$inst pin_iterator]
  while {[$pin_iterator has_next]} {
    set pin [$pin_iterator next]
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {!$liberty} {
      fail "no Liberty view of [get_property $inst ref_name] ([original_name $names [get_full_name $inst]])"
    }
    incr pins
  }
  $pin_iterator finish
}
if {$pins == 0} {
  fail "no cell pins found"
}

sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missed 0
set unannotated [open $out/unannotated.txt w]
set listed 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "Unannotated pins:"} {
    set listed 1
    continue
  }
  if {!$listed || $name eq "" || [string first / $name] < 0} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [$pin net] eq "NULL"} continue
  incr missed
  set divider [string last / $name]
  puts $unannotated "[original_name $names [string range $name 0 $divider-1]][string range $name $divider end]"
}
close $unannotated
if {!$listed} {
  fail "activity annotation report not understood: [string range [string trim $annotation] 0 200]"
}
set annotated_pct [expr {100.0 * ($pins - $missed) / $pins}]
puts [format "annotated %.2f%% of %d pins (%d missed, in unannotated.txt)" $annotated_pct $pins $missed]
if {$annotated_pct < 95.0} {
  fail [format "only %.2f%% of the cell pins have SAIF activity, at least 95%% needed" $annotated_pct]
}

# power by group
report_power -digits 6 > $out/report_power.txt
report_power -digits 6
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] \
  internal switching leakage total \
  - - - sequential \
  - - - combinational \
  - - - clock \
  - - - macro

# Each SRAM instance adds the power that the sign-off configuration states for its macro.
set macro_mw [dict create {*}$::env(POWER_MACRO_MW)]
set macro_count 0
set allowance 0.0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {![string match sky130_sram_* $cell]} continue
  if {![dict exists $macro_mw $cell]} {
    fail "no power stated for $cell ([original_name $names [get_full_name $inst]])"
  }
  incr macro_count
  set allowance [expr {$allowance + [dict get $macro_mw $cell]}]
}
if {$macro_count == 0} {
  fail "no SRAM instances found"
}

# instances
set table [open $out/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [original_name $names [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst $scene]] \t]
}
close $table

# figures
set figures [open $out/figures.txt w]
foreach {name value} [list \
    power_mw [expr {$total * 1e3 + $allowance}] \
    internal_power_mw [expr {$internal * 1e3}] \
    switching_power_mw [expr {$switching * 1e3}] \
    leakage_power_mw [expr {$leakage * 1e3}] \
    clock_power_mw [expr {$clock * 1e3}] \
    sequential_power_mw [expr {$sequential * 1e3}] \
    combinational_power_mw [expr {$combinational * 1e3}] \
    macro_power_mw [expr {$macro * 1e3 + $allowance}]] {
  set line [format "%-24s %10.3f" $name $value]
  puts $line
  puts $figures $line
}
close $figures
puts [format "%d SRAM instances at %.3f mW in all, parasitics %s" $macro_count $allowance $parasitics]
puts "POWER DONE"
