Revision B bench: LOW_CUT read-back in the regs run, and the low_cut and low_cut_apply runs
--- a/tb/srp_tb.sv
+++ b/tb/srp_tb.sv
@@ -26,7 +26,7 @@
   localparam logic [7:0] ADDRESS_MIC0 = 8'h10;
 
   localparam logic [31:0] ID_VALUE = 32'h5352_5001;
-  localparam logic [31:0] CONTROL_MASK = 32'h0000_0003;
+  localparam logic [31:0] CONTROL_MASK = 32'h0000_0007;
   localparam logic [31:0] STATUS_MASK = 32'h1FFF_000F;
   localparam logic [31:0] TRACK_MASK = 32'h000F_1FFF;
   localparam logic [31:0] WINDOW_ADDR_MASK = 32'h0000_03FF;
@@ -1641,9 +1641,11 @@
       reg_expect(ADDRESS_WINDOW_ADDR, patterns[pattern] & WINDOW_ADDR_MASK, "WINDOW_ADDR");
     end
     reg_write(ADDRESS_CONTROL, 32'h4);
-    reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after writing LOW_CUT alone");
+    reg_expect(ADDRESS_CONTROL, 32'h4, "CONTROL after writing LOW_CUT alone");
     reg_write(ADDRESS_CONTROL, 32'h5);
-    reg_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after writing GRID and LOW_CUT");
+    reg_expect(ADDRESS_CONTROL, 32'h5, "CONTROL after writing GRID and LOW_CUT");
+    reg_write(ADDRESS_CONTROL, 32'h1);
+    reg_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after clearing LOW_CUT");
     for (int mic = 0; mic < 8; mic++) reg_write(ADDRESS_MIC0 + 8'(mic), {4'(mic), 12'hA5C, 4'(mic), 12'h3E1} ^ {16'h0, 16'(mic * 37)});
     for (int mic = 0; mic < 8; mic++)
       reg_expect(ADDRESS_MIC0 + 8'(mic), {4'(mic), 12'hA5C, 4'(mic), 12'h3E1} ^ {16'h0, 16'(mic * 37)}, $sformatf("MIC_%0d", mic));
@@ -1691,10 +1693,130 @@
         reg_expect(8'(address), register_value(8'(address)), "register after 512 reads with random reg_wdata");
 
     // a core reset clears the registers
+    reg_write(ADDRESS_CONTROL, 32'h7);
+    reg_expect(ADDRESS_CONTROL, 32'h7, "CONTROL before the core reset");
     pulse_core_reset(RESET_MIN_NS);
     check_reset_values();
   endtask
 
+  // low_cut: frames with LOW_CUT set and their power maps, then its reset
+  // The reset shadows select the full grid with every microphone at the origin, so every
+  // direction then has the power of frame 0 of the ties case, which the model gives with
+  // LOW_CUT clear. We read the first two batches of directions and leave the frame unfinished.
+  task automatic reset_shadow_frame();
+    logic [31:0] expected;
+    logic [31:0] status;
+    load_maps("ties", 0, 1);
+    expected = coarse_maps[0][0];
+    load_stream("ties", 0);
+    start_source(0, FRAME_WORDS);
+    wait_source_idle();
+    wait_core_cycles(12000);
+    read_status(status);
+    if (status[1:0] !== 2'b10) fail($sformatf("STATUS %08h in the frame after the core reset, expected BUSY alone", status));
+    for (int address = 0; address < 6; address++) begin
+      reg_write(ADDRESS_WINDOW_ADDR, 32'(address));
+      reg_expect(ADDRESS_WINDOW_DATA, expected, $sformatf("coarse power %0d with the reset shadows", address));
+    end
+  endtask
+
+  task automatic test_low_cut();
+    watchdog_cycles = 400_000;
+    window_case("low_cut", 3, 1);
+    reg_expect(ADDRESS_CONTROL, config_value(0, ADDRESS_CONTROL), "CONTROL after the frames with LOW_CUT");
+    pulse_core_reset(RESET_MIN_NS);
+    reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after the core reset");
+    reset_shadow_frame();
+  endtask
+
+  // low_cut_apply: LOW_CUT changed during the frames of one stream
+  // The sink holds every report until the bench has read the frame's powers. The next frame
+  // cannot start before the report buffer is empty, so the banks keep the map meanwhile.
+  task automatic check_held_map(int frame);
+    logic [31:0] status;
+    do begin
+      read_status(status);
+    end while (status[0] !== 1'b1 || int'(status[28:16]) != frame);
+    for (int address = 0; address < coarse_words; address++) begin
+      reg_write(ADDRESS_WINDOW_ADDR, 32'(address));
+      reg_expect(ADDRESS_WINDOW_DATA, coarse_maps[frame][address], $sformatf("coarse power %0d of frame %0d", address, frame));
+    end
+    for (int address = 0; address < fine_words; address++) begin
+      reg_write(ADDRESS_WINDOW_ADDR, 32'h200 | 32'(address));
+      reg_expect(ADDRESS_WINDOW_DATA, fine_maps[frame][address], $sformatf("fine power %0d of frame %0d", address, frame));
+    end
+    read_status(status);
+    if (status[0] !== 1'b1 || int'(status[28:16]) != frame) fail($sformatf("STATUS %08h after the map read of frame %0d", status, frame));
+  endtask
+
+  task automatic release_report(int frame);
+    sink_hold = 1'b0;
+    while (reports_since_reset < frame + 1) @(progress);
+    sink_hold = 1'b1;
+  endtask
+
+  task automatic wait_next_frame_start();
+    logic [31:0] status;
+    do begin
+      read_status(status);
+    end while (status[0]);
+  endtask
+
+  task automatic test_low_cut_apply();
+    logic [31:0] cut;
+    logic [31:0] plain;
+    watchdog_cycles = 500_000;
+    load_config(0, "low_cut", "A");
+    load_config(1, "low_cut", "B");
+    cut = config_value(0, ADDRESS_CONTROL);
+    plain = config_value(1, ADDRESS_CONTROL);
+    if (cut != (plain | 32'h4)) abort_run($sformatf("configurations A and B of low_cut have CONTROL %08h and %08h", cut, plain));
+    load_maps("low_cut", 1, 4);
+    load_stream("low_cut", 1);
+    expect_frames("low_cut", 1, 0, -1);
+    if (expected_reports.size() != 20) abort_run("low_cut segment 1 needs four frames");
+    sink_hold = 1'b1;
+    program_config(1);
+    start_source(0, stream_length);
+
+    // frame 0 without the low cut; a second CONTROL write with APPLY keeps it pending
+    wait_apply_taken();
+    reg_expect(ADDRESS_LOADED_FRAME, 32'h0, "LOADED_FRAME in frame 0");
+    reg_write(ADDRESS_CONTROL, plain | 32'h2);
+    reg_write(ADDRESS_CONTROL, cut | 32'h2);
+    reg_expect(ADDRESS_CONTROL, cut | 32'h2, "CONTROL with LOW_CUT and APPLY pending");
+    check_held_map(0);
+    reg_expect(ADDRESS_CONTROL, cut | 32'h2, "CONTROL while frame 1 waits for the report buffer");
+    release_report(0);
+
+    // frame 1 with it; APPLY without it is cancelled by a CONTROL write without APPLY
+    wait_apply_taken();
+    reg_expect(ADDRESS_LOADED_FRAME, 32'h1, "LOADED_FRAME in frame 1");
+    reg_expect(ADDRESS_CONTROL, cut, "CONTROL in frame 1");
+    reg_write(ADDRESS_CONTROL, plain | 32'h2);
+    reg_expect(ADDRESS_CONTROL, plain | 32'h2, "CONTROL with APPLY pending, LOW_CUT clear");
+    reg_write(ADDRESS_CONTROL, plain);
+    reg_expect(ADDRESS_CONTROL, plain, "CONTROL after a write without APPLY");
+    check_held_map(1);
+    release_report(1);
+
+    // frame 2 keeps the low cut of the shadow while the live bit is clear
+    wait_next_frame_start();
+    reg_expect(ADDRESS_LOADED_FRAME, 32'h1, "LOADED_FRAME in frame 2");
+    reg_expect(ADDRESS_CONTROL, plain, "CONTROL in frame 2");
+    reg_write(ADDRESS_CONTROL, plain | 32'h2);
+    check_held_map(2);
+    release_report(2);
+
+    // frame 3 without it
+    wait_apply_taken();
+    reg_expect(ADDRESS_LOADED_FRAME, 32'h3, "LOADED_FRAME in frame 3");
+    check_held_map(3);
+    release_report(3);
+    wait_source_idle();
+    check_segment_end("low_cut", 1, 4);
+  endtask
+
   // Main
   initial begin : main
     $timeformat(-9, 3, " ns", 0);
@@ -1829,6 +1951,8 @@
       "reset_reg": test_reset_reg();
       "reset_both": test_reset_both();
       "regs": test_regs();
+      "low_cut": test_low_cut();
+      "low_cut_apply": test_low_cut_apply();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/design.json
+++ b/design.json
@@ -66,7 +66,9 @@
       "+test=reset_core +seed=1",
       "+test=reset_reg +seed=2",
       "+test=reset_both +seed=3",
-      "+test=regs"
+      "+test=regs",
+      "+test=low_cut",
+      "+test=low_cut_apply"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -157,8 +157,19 @@
 
 Configuration A is the 60 mm circle with ``THRESHOLD`` 200, ``HOLD`` 2 and ``LOW_CUT`` set,
 so the ``CONTROL`` entry of ``config_A.hex`` is 0x5. B is the same with ``LOW_CUT`` clear.
-For segment 1 the testbench sends each frame after the report of the one before and writes
-the configuration named in ``loaded_1.hex`` with ``APPLY`` first. The model checks that a
-frame with ``LOW_CUT`` set changes every coarse power and the report, and that a frame with
-it clear has the powers of revision A. On a design that ignores the bit, the report of every
-frame of segment 0 therefore differs from the model's.
+The bench of revision B reads segment 0 in its ``low_cut`` run, one frame at a time, and
+reads the power banks after each report. Its ``low_cut_apply`` run offers segment 1 as one
+stream and holds each report until it has read that frame's powers. It writes ``CONTROL``
+during frame 0 with ``LOW_CUT`` and ``APPLY`` set, during frame 1 with ``APPLY`` and then
+without it, which cancels the load, so frame 2 keeps the low cut, and during frame 2 with
+``APPLY`` and ``LOW_CUT`` clear. After a core reset the ``low_cut`` run also offers frame 0 of
+the ``ties`` case with no configuration written. The reset shadows (full grid, every
+microphone at the origin, ``LOW_CUT`` clear) then give every direction the coarse power of
+that frame in ``ties/coarse_0_0.hex``.
+
+The model checks that a frame with ``LOW_CUT`` set changes every coarse power and the
+report, and that a frame with it clear has the powers of revision A. On a design that
+ignores the bit, the report of every frame of segment 0 therefore differs from the model's.
+The directions of the peaks do not move in this case, because the phase transform gives the
+hum's four bins the same weight as every other bin. The low cut lowers every peak level by
+about 210.
