# Common settings of the srp OpenROAD stages

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project_dir/build/flow"}]
set kit_copies "$build_dir/kit"
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_macros {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_8x1024_8
  sky130_sram_1kbyte_1rw1r_32x256_8
}

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]

# signal and clock routing layers
set signal_layers met1-met4
set clock_layers met3-met4

proc read_views {} {
  global platform_dir kit_copies sram_macros
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach macro $sram_macros {
    read_lef $kit_copies/$macro.lef
  }
}

# The SRAMs have only a typical view, which serves both corners.
proc read_corners {} {
  global cell_lib_dir kit_copies sram_macros
  define_corners slow fast
  read_liberty -corner slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach macro $sram_macros {
    read_liberty -corner slow $kit_copies/$macro.lib
    read_liberty -corner fast $kit_copies/${macro}_fast.lib
  }
}

# Probe cells carry met5 shapes, and the low-power cells need supplies of their own.
# The slow enable and complementary flops are kept out as in synthesis.
# One corner in a session, for final timing: with both loaded, a latency can mix them.
proc read_one_corner {corner} {
  global cell_lib_dir kit_copies sram_macros
  set cell_lib [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
  define_corners $corner
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$cell_lib.lib
  foreach macro $sram_macros {
    read_liberty -corner $corner $kit_copies/$macro.lib
  }
}

proc exclude_cells {} {
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__df?bp_* */sky130_fd_sc_hd__dfbb*}]
}

proc read_constraints {{mode func} {free_test 1}} {
  global project_dir platform_dir signal_layers clock_layers
  read_sdc $project_dir/constraints/srp_$mode.sdc

  # The flow leaves scan_en and test_mode free, so that repair buffers their nets and the
  # shift paths get hold repair. The sign-off modes hold them by case analysis.
  if {$free_test} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
  }
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc load_stage {stage} {
  global build_dir
  read_corners
  read_db $build_dir/$stage.odb
  exclude_cells
  read_constraints
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# Every sky130 flop and its scan twin. The scan twin adds SCD and SCE and keeps all other pins.
set scan_twins {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
}
