// Self-checking top-level testbench of srp
`timescale 1ns / 1ps

module srp_tb;

  localparam int STREAM_MAX = 16384;
  localparam int LIST_MAX = 1024;
  localparam int FRAME_WORDS = 1024;
  localparam int REG_TIMEOUT = 400;
  localparam int REG_LATENCY_MIN = 6;
  localparam int REG_LATENCY_MAX = 8;
  localparam real REG_SETTLE_NS = 200.0;
  localparam real REG_PERIOD = 20.0;
  localparam real RESET_MIN_NS = 80.0;
  localparam int WINDOW_FRAMES = 3;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h03;
  localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_LOADED_FRAME = 8'h05;
  localparam logic [7:0] ADDRESS_TRACK = 8'h06;
  localparam logic [7:0] ADDRESS_WINDOW_ADDR = 8'h07;
  localparam logic [7:0] ADDRESS_WINDOW_DATA = 8'h08;
  localparam logic [7:0] ADDRESS_MIC0 = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h5352_5001;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_0003;
  localparam logic [31:0] STATUS_MASK = 32'h1FFF_000F;
  localparam logic [31:0] TRACK_MASK = 32'h000F_1FFF;
  localparam logic [31:0] WINDOW_ADDR_MASK = 32'h0000_03FF;

  // Ports
  logic        clk_core;
  logic        rst_core_n;
  logic        clk_reg;
  logic        rst_reg_n;
  logic        spec_valid;
  logic        spec_ready;
  logic [31:0] spec_data;
  logic [2:0]  spec_mic;
  logic [7:0]  spec_bin;
  logic        spec_last;
  logic        rpt_valid;
  logic        rpt_ready;
  logic [31:0] rpt_data;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  srp dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .spec_valid (spec_valid),
    .spec_ready (spec_ready),
    .spec_data  (spec_data),
    .spec_mic   (spec_mic),
    .spec_bin   (spec_bin),
    .spec_last  (spec_last),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Run state
  string       test_name;
  int unsigned seed;
  int unsigned random_state;
  int unsigned noise_state;
  int          errors;
  real         core_period;
  real         core_high;
  real         core_low;
  real         reg_phase;
  real         core_edge_time;
  real         reg_edge_time;
  longint      core_cycle;
  longint      watchdog_cycles;
  event        progress;

  // Reset bookkeeping
  logic        core_reset_done;
  logic        reg_reset_done;
  int          core_resets;
  int          reg_port_resets;
  real         core_reset_time;
  real         reg_reset_time;
  real         core_release_time;
  real         reg_release_time;
  logic        reg_hold_through_reset;

  // Spectrum source
  logic [47:0] stream [0:STREAM_MAX-1];
  int          stream_length;
  logic        source_busy;
  logic        source_abort;
  logic        source_taken;
  int          source_state;
  int          source_index;
  int          source_end;
  int          source_gap;
  longint      source_start_cycle;
  int          source_gap_percent;
  int          source_gap_max;
  int          source_corrupt_interval;
  longint      words_sent;
  int          spec_ready_changes;
  logic        spec_ready_level;

  // Intake word order as the block sees it
  int          intake_index;
  logic        intake_hunting;
  int          frames_complete;
  int          ready_checked;
  logic        core_reset_before;
  logic        report_offered;
  logic [31:0] offered_word;
  int          core_released;

  // Report sink and parser
  logic [31:0] expected_reports [$];
  logic [31:0] report_words [0:4];
  longint      report_end_cycles [$];
  int          report_fill;
  logic        report_hunting;
  logic        report_cut_allowed;
  logic        report_restart_due;
  logic        sink_check;
  logic        sink_hold;
  int          sink_stop_position;
  int          sink_stall_percent;
  int          sink_stall_max;
  int          sink_stall;
  int          reports_received;
  int          reports_since_reset;
  int          reports_cut;

  // Register port
  real         reg_ack_time;
  real         reg_ack_edge;
  real         reg_ack_fall_edge;
  int          reg_accesses;
  int          reg_latency_min;
  int          reg_latency_max;
  int          reg_latency_checked;
  logic        reg_reset_before;
  logic        ack_before;
  logic        req_before;
  logic [31:0] rdata_before;

  // Files
  logic [31:0] list [0:LIST_MAX-1];
  logic [39:0] config_file [0:15];
  logic [39:0] configs [0:2][0:15];
  int          config_length [0:2];
  logic [31:0] coarse_maps [0:3][0:511];
  logic [31:0] fine_maps [0:3][0:255];
  int          coarse_words;
  int          fine_words;

  // Status observations
  int          last_map_frame;
  int          back_pressure_seen;
  int          frame_hold_seen;

  // Messages and end of run
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0t: %s", $realtime, message);
    if (errors == 40) $display("further errors are counted but not printed");
  endfunction

  function automatic void end_run();
    $display("%0d clk_core cycles, %0d words sent, %0d reports received, %0d register accesses (latency %0d to %0d clk_reg cycles)",
             core_cycle, words_sent, reports_received, reg_accesses, reg_latency_min, reg_latency_max);
    $display("spec_ready checked in %0d cycles, latency bound in %0d accesses", ready_checked, reg_latency_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void abort_run(string message);
    fail(message);
    end_run();
  endfunction

  // Random numbers
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Reads drive reg_wdata from a generator of their own, so that the other draws of a run do
  // not depend on how many reads it makes.
  function automatic logic [31:0] noise_word();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % unsigned'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Clocks
  // Inputs change 1 ns after a rising edge, outputs are sampled 1 ns before one. The source,
  // the sink and the output checks run inside the clock processes, because every extra
  // process woken in each cycle costs the simulator more than the checks themselves.
  task automatic run_core_clock();
    forever begin
      clk_core = 1'b1;
      core_cycle++;
      core_edge_time = $realtime;
      #1.0;
      drive_sink();
      drive_source();
      #(core_high - 1.0);
      clk_core = 1'b0;
      #(core_low - 1.0);
      sample_core();
      #1.0;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase);
    forever begin
      clk_reg = 1'b1;
      reg_edge_time = $realtime;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0 - 1.0);
      sample_reg();
      #1.0;
    end
  endtask

  // One delay to the drive point after the count-th rising edge from now, instead of a
  // wake-up at every edge
  task automatic wait_core_cycles(int count);
    if (count > 0) #(core_edge_time + real'(count) * core_period + 1.0 - $realtime);
    else #1.0;
  endtask

  // Register-port waits are delays from the last clk_reg edge, and the other waits loop on
  // the one event progress. Verilator checks every distinct event or wait expression in
  // each scheduler pass, which costs more than the wake-ups themselves.
  task automatic wait_reg_drive_point();
    #(reg_edge_time + REG_PERIOD + 1.0 - $realtime);
  endtask

  task automatic wait_reg_sample();
    real next;
    next = reg_edge_time + REG_PERIOD - 1.0;
    if (next - $realtime < 0.0005) next += REG_PERIOD;
    #(next - $realtime);
  endtask

  task automatic reg_drive_point();
    real since_edge;
    since_edge = $realtime - reg_edge_time;
    if (since_edge < 0.999 || since_edge > 1.001) wait_reg_drive_point();
  endtask

  function automatic logic clear_of_edge(real last_edge, real period);
    real phase;
    phase = $realtime - last_edge;
    return phase >= 1.5 && phase <= period - 2.0;
  endfunction

  // A reset pin never moves within a nanosecond or two of its clock's edge, so that the
  // bench's samples and the block agree on which cycle a reset began in.
  task automatic wait_clear_of_edges(logic core, logic register);
    while ((core && !clear_of_edge(core_edge_time, core_period)) ||
           (register && !clear_of_edge(reg_edge_time, REG_PERIOD)))
      #0.25;
  endtask

  // Resets
  function automatic void assert_core_reset();
    rst_core_n = 1'b0;
    core_resets++;
    core_reset_time = $realtime;
    source_abort = 1'b1;
    expected_reports.delete();
    reports_since_reset = 0;
    intake_index = 0;
    intake_hunting = 1'b0;
    frames_complete = 0;
    last_map_frame = -1;
    if (report_fill != 0) report_cut_allowed = 1'b1;
    report_restart_due = 1'b1;
    ->progress;
  endfunction

  function automatic void release_core_reset();
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endfunction

  function automatic void release_reg_reset();
    rst_reg_n = 1'b1;
    reg_release_time = $realtime;
  endfunction

  function automatic void assert_reg_reset();
    rst_reg_n = 1'b0;
    reg_port_resets++;
    reg_reset_time = $realtime;
    if (!reg_hold_through_reset) reg_req = 1'b0;
  endfunction

  task automatic pulse_core_reset(real length);
    wait_clear_of_edges(1'b1, 1'b0);
    assert_core_reset();
    #(length);
    release_core_reset();
  endtask

  task automatic pulse_reg_reset(real length);
    wait_clear_of_edges(1'b0, 1'b1);
    assert_reg_reset();
    #(length);
    release_reg_reset();
  endtask

  task automatic pulse_both_resets(real length);
    wait_clear_of_edges(1'b1, 1'b1);
    assert_core_reset();
    assert_reg_reset();
    #(length);
    release_core_reset();
    release_reg_reset();
  endtask

  // Report parser
  function automatic string describe_report_word(logic [31:0] word);
    if (word[31:29] == 3'd0)
      return $sformatf("%08h (header frame %0d active %b fill %b low %02h)",
                       word, word[28:16], word[15:12], word[11:8], word[7:0]);
    return $sformatf("%08h (slot %0d active %0d coarse %0d offset %0d level %0d)",
                     word, word[31:29] - 3'd1, word[28], word[27:19], word[18:13], word[12:0]);
  endfunction

  function automatic void complete_report();
    reports_received++;
    reports_since_reset++;
    report_end_cycles.push_back(core_cycle);
    ->progress;
    if (!sink_check) return;
    if (expected_reports.size() < 5) begin
      fail($sformatf("unexpected report %s", describe_report_word(report_words[0])));
      return;
    end
    for (int position = 0; position < 5; position++) begin
      logic [31:0] expected;
      expected = expected_reports.pop_front();
      if (report_words[position] !== expected)
        fail($sformatf("report %0d word %0d is %s, expected %s", reports_received - 1, position,
                       describe_report_word(report_words[position]), describe_report_word(expected)));
    end
    $display("%0t: report %0d checked (%08h %08h %08h %08h %08h)", $realtime, reports_received - 1,
             report_words[0], report_words[1], report_words[2], report_words[3], report_words[4]);
  endfunction

  // Like any receiver, the parser starts a report at position 0 and drops an incomplete
  // one. It is not cleared at a core reset, since the cut is part of what it checks.
  function automatic void take_report_word(logic [31:0] word);
    int position;
    position = int'(word[31:29]);
    if ($isunknown(word)) fail($sformatf("rpt_data %h has unknown bits", word));
    if (report_restart_due) begin
      report_restart_due = 1'b0;
      if (position != 0) fail($sformatf("first report word after a core reset has position %0d", position));
    end
    if (position == 0) begin
      if (report_fill != 0 && !report_hunting) begin
        if (report_cut_allowed) reports_cut++;
        else fail($sformatf("report cut after %0d words without a core reset", report_fill));
      end
      report_cut_allowed = 1'b0;
      report_hunting = 1'b0;
      report_fill = 0;
    end else if (report_hunting) begin
      return;
    end else if (position != report_fill) begin
      fail($sformatf("report word %08h has position %0d, expected %0d", word, position, report_fill));
      report_hunting = 1'b1;
      return;
    end
    if (position > 4) begin
      fail($sformatf("report word %08h has position %0d", word, position));
      report_hunting = 1'b1;
      return;
    end
    report_words[position] = word;
    report_fill = position + 1;
    if (report_fill == 5) begin
      report_fill = 0;
      complete_report();
    end
  endfunction

  // Intake word order, followed as the block applies it
  function automatic void track_intake_word();
    logic first;
    logic in_order;
    first = spec_mic == 3'd0 && spec_bin == 8'd4 && !spec_last;
    in_order = !intake_hunting && spec_mic == 3'(intake_index / 128) && spec_bin == 8'(4 + intake_index % 128)
              && spec_last == (intake_index == FRAME_WORDS - 1);
    if (in_order) begin
      intake_index++;
      if (intake_index == FRAME_WORDS) begin
        intake_index = 0;
        frames_complete++;
      end
    end else if (first) begin
      intake_index = 1;
      intake_hunting = 1'b0;
    end else begin
      intake_index = 0;
      intake_hunting = 1'b1;
    end
  endfunction

  // The next word goes into the buffer of frame n - 2, where n counts complete frames since
  // the core reset. That buffer is free once report n - 2 is in, and still full while report
  // n - 3 is not, because frame n - 2 cannot start before the report buffer is empty.
  function automatic void check_spec_ready();
    logic next_free;
    logic next_full;
    next_free = frames_complete < 2 || reports_since_reset >= frames_complete - 1;
    next_full = frames_complete >= 3 && reports_since_reset <= frames_complete - 3;
    if (next_free && spec_ready !== 1'b1)
      fail($sformatf("spec_ready is low with the next frame buffer free (%0d frames complete, %0d reports)",
                     frames_complete, reports_since_reset));
    if (next_full && spec_ready !== 1'b0)
      fail($sformatf("spec_ready is high with both frame buffers full (%0d frames complete, %0d reports)",
                     frames_complete, reports_since_reset));
    if (next_free || next_full) ready_checked++;
  endfunction

  // Core-side checks
  function automatic void check_core_outputs();
    if (!rst_core_n) begin
      if (core_reset_before && core_reset_done) begin
        if (spec_ready !== 1'b0) fail("spec_ready is not low during the core reset");
        if (rpt_valid !== 1'b0) fail("rpt_valid is not low during the core reset");
      end
      core_reset_before = 1'b1;
      report_offered = 1'b0;
      core_released = 0;
      spec_ready_changes++;
      return;
    end
    core_reset_before = 1'b0;
    if (!core_reset_done) return;
    if ($isunknown(spec_ready)) fail("spec_ready is unknown");
    if ($isunknown(rpt_valid)) fail("rpt_valid is unknown");

    // spec_ready rises three edges after the reset pin
    if (core_released < 4) core_released++;
    else check_spec_ready();
    if (spec_valid === 1'b1 && spec_ready === 1'b1) track_intake_word();
    if (spec_ready !== spec_ready_level) begin
      spec_ready_level = spec_ready;
      spec_ready_changes++;
    end
    if (report_offered) begin
      if (rpt_valid !== 1'b1) fail("rpt_valid fell before the offered word was taken");
      else if (rpt_data !== offered_word)
        fail($sformatf("rpt_data changed from %08h to %08h while waiting for rpt_ready", offered_word, rpt_data));
    end
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) take_report_word(rpt_data);
    report_offered = rpt_valid === 1'b1 && rpt_ready !== 1'b1;
    offered_word = rpt_data;
  endfunction

  function automatic void sample_core();
    source_taken = spec_ready === 1'b1 && rst_core_n === 1'b1;
    check_core_outputs();
    if (core_cycle >= watchdog_cycles)
      abort_run($sformatf("watchdog after %0d clk_core cycles: %0d words sent, %0d reports received, %0d report words still expected",
                          core_cycle, words_sent, reports_received, expected_reports.size()));
  endfunction

  // Register port checks
  function automatic void sample_reg();
    if (!rst_reg_n) begin
      if (reg_reset_before && reg_reset_done && reg_ack !== 1'b0) fail("reg_ack is not low during the register-port reset");
      reg_reset_before = 1'b1;
      ack_before = 1'b0;
      req_before = reg_req;
      return;
    end
    reg_reset_before = 1'b0;
    if (!reg_reset_done) return;
    if ($isunknown(reg_ack)) begin
      fail("reg_ack is unknown");
      return;
    end
    if (reg_ack && !ack_before && !reg_req) fail("reg_ack rose while reg_req was low");
    if (reg_ack && ack_before && reg_rdata !== rdata_before)
      fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_before, reg_rdata));
    if (!reg_ack && ack_before && req_before) fail("reg_ack fell while reg_req was still high");
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
  endfunction

  // Register transfers
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic acknowledged);
    int resets_at_start;
    int core_resets_at_start;
    int waited;
    logic settled;
    acknowledged = 1'b0;
    read_data = '0;
    reg_drive_point();
    resets_at_start = reg_port_resets;
    core_resets_at_start = core_resets;
    settled = rst_core_n && rst_reg_n && $realtime - core_release_time >= REG_SETTLE_NS
              && $realtime - reg_release_time >= REG_SETTLE_NS;
    reg_addr = address;
    reg_we = write;
    reg_wdata = write ? data : noise_word();
    reg_req = 1'b1;

    // acknowledge
    waited = 0;
    while (!acknowledged) begin
      wait_reg_sample();
      waited++;
      if (reg_port_resets != resets_at_start && !reg_hold_through_reset) return;
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        read_data = reg_rdata;
        reg_ack_time = $realtime;
        reg_ack_edge = reg_edge_time;
      end else if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d clk_reg cycles for %s of 0x%02h", REG_TIMEOUT, write ? "a write" : "a read", address));
        reg_req = 1'b0;
        return;
      end
    end
    reg_accesses++;
    if (reg_port_resets == resets_at_start && rst_core_n && core_reset_time < $realtime - 2000.0) begin
      if (waited < reg_latency_min) reg_latency_min = waited;
      if (waited > reg_latency_max) reg_latency_max = waited;
    end

    // Latency counts clk_reg edges from the one that launched reg_req to the one that sees
    // reg_ack. Accesses that met a reset, or came soon after one, wait for the far domain.
    if (settled && reg_port_resets == resets_at_start && core_resets == core_resets_at_start
        && !(address == ADDRESS_WINDOW_DATA && !write)) begin
      reg_latency_checked++;
      if (waited < REG_LATENCY_MIN || waited > REG_LATENCY_MAX)
        fail($sformatf("%s of 0x%02h acknowledged after %0d clk_reg cycles, expected %0d to %0d",
                       write ? "write" : "read", address, waited, REG_LATENCY_MIN, REG_LATENCY_MAX));
    end

    // release
    wait_reg_drive_point();
    reg_req = 1'b0;
    waited = 0;
    forever begin
      wait_reg_sample();
      if (reg_port_resets != resets_at_start) break;
      if (reg_ack === 1'b0) begin
        reg_ack_fall_edge = reg_edge_time;
        break;
      end
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high for %0d clk_reg cycles after reg_req fell", REG_TIMEOUT));
        break;
      end
    end
    wait_reg_drive_point();
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic acknowledged;
    reg_access(1'b1, address, data, ignored, acknowledged);
    if (!acknowledged) fail($sformatf("write of %08h to 0x%02h was not acknowledged", data, address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic acknowledged;
    reg_access(1'b0, address, '0, data, acknowledged);
    if (!acknowledged) fail($sformatf("read of 0x%02h was not acknowledged", address));
    else if ($isunknown(data)) fail($sformatf("read of 0x%02h returned %h with unknown bits", address, data));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s (0x%02h) reads %08h, expected %08h", name, address, value, expected));
  endtask

  // Test case files
  function automatic int load_list(string path);
    list[0] = '1;
    $readmemh(path, list);
    if (list[0] >= LIST_MAX) abort_run($sformatf("%s is missing or has no valid count", path));
    return int'(list[0]);
  endfunction

  function automatic void load_stream(string case_name, int segment);
    string path;
    path = $sformatf("tests/cases/%s/words_%0d.hex", case_name, segment);
    stream[0] = '1;
    $readmemh(path, stream);
    if (stream[0] >= 48'(STREAM_MAX)) abort_run($sformatf("%s is missing or has no valid count", path));
    stream_length = int'(stream[0]);
  endfunction

  function automatic void load_config(int slot, string case_name, string name);
    string path;
    path = $sformatf("tests/cases/%s/config_%s.hex", case_name, name);
    config_file[0] = '1;
    $readmemh(path, config_file);
    if (config_file[0] > 15) abort_run($sformatf("%s is missing or has no valid count", path));
    config_length[slot] = int'(config_file[0]);
    for (int index = 1; index <= config_length[slot]; index++) configs[slot][index - 1] = config_file[index];
  endfunction

  function automatic logic [31:0] config_value(int slot, logic [7:0] address);
    logic [31:0] value;
    value = '0;
    for (int index = 0; index < config_length[slot]; index++)
      if (configs[slot][index][39:32] == address) value = configs[slot][index][31:0];
    return value;
  endfunction

  function automatic void expect_frames(string case_name, int segment, int first, int count);
    int length;
    length = load_list($sformatf("tests/cases/%s/reports_%0d.hex", case_name, segment));
    if (length % 5 != 0) abort_run($sformatf("%s reports_%0d.hex has %0d words", case_name, segment, length));
    if (count < 0) count = length / 5 - first;
    if (first + count > length / 5) abort_run($sformatf("%s reports_%0d.hex has only %0d reports", case_name, segment, length / 5));
    for (int index = 5 * first; index < 5 * (first + count); index++) expected_reports.push_back(list[index + 1]);
  endfunction

  function automatic void load_maps(string case_name, int segment, int frames);
    for (int frame = 0; frame < frames; frame++) begin
      coarse_words = load_list($sformatf("tests/cases/%s/coarse_%0d_%0d.hex", case_name, segment, frame));
      for (int index = 0; index < coarse_words; index++) coarse_maps[frame][index] = list[index + 1];
      fine_words = load_list($sformatf("tests/cases/%s/fine_%0d_%0d.hex", case_name, segment, frame));
      for (int index = 0; index < fine_words; index++) fine_maps[frame][index] = list[index + 1];
    end
  endfunction

  // First frame of the given frames that loaded the shadows, read from loaded_S.hex
  function automatic int expected_loaded_frame(string case_name, int segment, int frames);
    int length;
    int loaded;
    length = load_list($sformatf("tests/cases/%s/loaded_%0d.hex", case_name, segment));
    if (frames > length) abort_run($sformatf("%s loaded_%0d.hex has only %0d frames", case_name, segment, length));
    loaded = 0;
    for (int frame = 1; frame < frames; frame++)
      if (list[frame + 1] != list[frame]) loaded = frame;
    return loaded;
  endfunction

  // Configuration
  task automatic write_config(int slot, int first, int count);
    for (int index = first; index < first + count; index++)
      reg_write(configs[slot][index][39:32], configs[slot][index][31:0]);
  endtask

  task automatic apply_config(int slot);
    reg_write(ADDRESS_CONTROL, config_value(slot, ADDRESS_CONTROL) | 32'h2);
  endtask

  task automatic program_config(int slot);
    write_config(slot, 0, config_length[slot]);
    apply_config(slot);
  endtask

  task automatic check_config_registers(int slot, string name);
    for (int index = 0; index < config_length[slot]; index++) begin
      logic [7:0] address;
      address = configs[slot][index][39:32];
      if (address != ADDRESS_CONTROL)
        reg_expect(address, config_value(slot, address), $sformatf("register of configuration %s", name));
    end
  endtask

  // Spectrum source
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_START = 1;
  localparam int SOURCE_GAP = 2;
  localparam int SOURCE_WORD = 3;

  function automatic void stop_source();
    spec_valid = 1'b0;
    source_busy = 1'b0;
    source_state = SOURCE_IDLE;
    ->progress;
  endfunction

  function automatic void present_word();
    {spec_last, spec_mic, spec_bin, spec_data} = stream[source_index + 1][43:0];
    if (source_corrupt_interval > 0 && random_below(source_corrupt_interval) == 0)
      {spec_last, spec_mic, spec_bin, spec_data} = 44'({random_word(), random_word()});
    spec_valid = 1'b1;
    source_state = SOURCE_WORD;
  endfunction

  function automatic void next_word();
    if (source_index >= source_end || source_abort) begin
      stop_source();
    end else if (source_gap_max > 0 && random_below(100) < source_gap_percent) begin
      spec_valid = 1'b0;
      source_gap = random_range(1, source_gap_max);
      source_state = SOURCE_GAP;
    end else begin
      present_word();
    end
  endfunction

  // A word offered at one drive point is taken if the sample before the next edge saw
  // spec_ready high outside the core reset. The first word goes out after the first
  // rising edge that follows start_source.
  function automatic void drive_source();
    case (source_state)
      SOURCE_START:
        if (core_cycle > source_start_cycle) next_word();
      SOURCE_GAP: begin
        source_gap--;
        if (source_gap == 0) begin
          if (source_abort) stop_source();
          else present_word();
        end
      end
      SOURCE_WORD:
        if (source_taken) begin
          words_sent++;
          source_index++;
          next_word();
        end else if (source_abort) begin
          stop_source();
        end
      default: ;
    endcase
  endfunction

  task automatic start_source(int first, int count);
    while (source_busy) @(progress);
    if (first + count > stream_length) abort_run($sformatf("stream has %0d words, %0d asked for", stream_length, first + count));
    source_abort = 1'b0;
    source_index = first;
    source_end = first + count;
    source_start_cycle = core_cycle;
    source_state = SOURCE_START;
    source_busy = 1'b1;
  endtask

  task automatic wait_source_idle();
    while (source_busy) @(progress);
  endtask

  // Report sink
  function automatic void drive_sink();
    if (sink_hold || (sink_stop_position >= 0 && report_fill >= sink_stop_position)) begin
      rpt_ready = 1'b0;
    end else if (sink_stall > 0) begin
      sink_stall--;
      rpt_ready = 1'b0;
    end else if (sink_stall_percent > 0 && random_below(100) < sink_stall_percent) begin
      sink_stall = random_below(sink_stall_max);
      rpt_ready = 1'b0;
    end else begin
      rpt_ready = 1'b1;
    end
  endfunction

  task automatic wait_expected_reports();
    while (expected_reports.size() != 0) @(progress);
  endtask

  // Status
  // The buffer check needs spec_ready to hold one value over the whole transfer, which
  // brackets the core cycle in which STATUS is read.
  task automatic read_status(output logic [31:0] status);
    int changes;
    int resets;
    int reports_before;
    int reports_after;
    int map_frame;
    logic ready;
    logic source_waiting;
    logic report_waiting;
    changes = spec_ready_changes;
    ready = spec_ready_level;
    resets = core_resets;
    reports_before = reports_since_reset;
    source_waiting = spec_valid;
    report_waiting = rpt_valid === 1'b1 && rpt_ready !== 1'b1;
    reg_read(ADDRESS_STATUS, status);
    reports_after = reports_since_reset;
    if (core_resets != resets || !rst_core_n) return;
    if ((status & ~STATUS_MASK) != 0) fail($sformatf("STATUS %08h has unused bits set", status));
    map_frame = int'(status[28:16]);

    if (spec_ready_changes == changes) begin
      if (status[3:2] == 2'b11 && ready) fail("STATUS shows both frame buffers full while spec_ready stayed high");
      if (status[3:2] == 2'b11 && !ready && source_waiting && spec_valid) back_pressure_seen++;
    end
    if (report_waiting && rpt_valid === 1'b1 && rpt_ready !== 1'b1 && status[0] && status[3:2] != 2'b00) frame_hold_seen++;

    if (status[0]) begin
      if (map_frame < reports_before - 1 || map_frame > reports_after)
        fail($sformatf("MAP_FRAME %0d with %0d to %0d reports received", map_frame, reports_before, reports_after));
      if (map_frame < last_map_frame) fail($sformatf("MAP_FRAME went back from %0d to %0d", last_map_frame, map_frame));
      last_map_frame = map_frame;
    end else if (last_map_frame >= 0) begin
      if (!status[1]) fail($sformatf("STATUS %08h: MAP_READY low after a complete map, but BUSY low", status));
      if (last_map_frame + 1 > reports_after)
        fail($sformatf("frame %0d writes powers before report %0d was taken", last_map_frame + 1, last_map_frame));
    end
  endtask

  // Segments
  task automatic check_segment_end(string case_name, int segment, int frames);
    int drops;
    void'(load_list($sformatf("tests/cases/%s/drops_%0d.hex", case_name, segment)));
    drops = int'(list[1]);
    reg_expect(ADDRESS_DROP_COUNT, 32'(drops), "DROP_COUNT");
    reg_expect(ADDRESS_FRAME_COUNT, 32'(frames), "FRAME_COUNT");
    reg_expect(ADDRESS_LOADED_FRAME, 32'(expected_loaded_frame(case_name, segment, frames)), "LOADED_FRAME");
  endtask

  task automatic run_segment(string case_name, int segment);
    int frames;
    load_config(0, case_name, "A");
    program_config(0);
    reg_expect(ADDRESS_CONTROL, config_value(0, ADDRESS_CONTROL) | 32'h2, "CONTROL with APPLY pending");
    load_stream(case_name, segment);
    expect_frames(case_name, segment, 0, -1);
    frames = expected_reports.size() / 5;
    start_source(0, stream_length);
    wait_expected_reports();
    wait_source_idle();
    check_segment_end(case_name, segment, frames);
    $display("%0t: %s segment %0d done, %0d reports", $realtime, case_name, segment, frames);
  endtask

  // workload: two full-grid frames at full rate
  task automatic test_workload();
    longint frame_cycles;
    watchdog_cycles = 2_600_000;
    load_config(0, "workload", "A");
    program_config(0);
    load_stream("workload", 0);
    expect_frames("workload", 0, 0, -1);
    if (expected_reports.size() != 10) abort_run("workload needs exactly two frames");
    start_source(0, stream_length);
    wait_expected_reports();
    frame_cycles = report_end_cycles[1] - report_end_cycles[0];
    $display("FIGURE frame_cycles %0d", frame_cycles);
    check_segment_end("workload", 0, 2);

    // full maps of the last frame through the window
    load_maps("workload", 0, 2);
    read_full_map(1);
    $display("%0t: coarse and fine maps of frame 1 read through the window (%0d and %0d words)",
             $realtime, coarse_words, fine_words);
  endtask

  // talkers: two and four talkers, pole row, fills
  task automatic test_talkers();
    watchdog_cycles = 1_400_000;
    run_segment("talkers2", 0);
    pulse_core_reset(RESET_MIN_NS);
    run_segment("talkers4", 0);
    pulse_core_reset(RESET_MIN_NS);
    run_segment("talkers4", 1);
    pulse_core_reset(RESET_MIN_NS);
    run_segment("fills", 0);
  endtask

  // window: power bank reads while the banks are rewritten
  int window_floor [0:1][0:511];
  int window_checked;
  int window_skipped;

  function automatic logic [31:0] map_word(int bank, int frame, int address);
    return bank == 0 ? coarse_maps[frame][address] : fine_maps[frame][address];
  endfunction

  // Between frame starts the banks hold a mix of the maps of the last reported frame and
  // of the frame in process, so a word may come from either. A word never goes back.
  task automatic window_read(int bank, int address, int frames);
    int reports_first;
    int reports_last;
    int low;
    int high;
    logic [31:0] value;
    reports_first = reports_since_reset;
    reg_write(ADDRESS_WINDOW_ADDR, {22'd0, bank[0], address[8:0]});
    reg_read(ADDRESS_WINDOW_DATA, value);
    reports_last = reports_since_reset;
    low = -1;
    high = -1;
    for (int frame = reports_first - 1; frame <= reports_last; frame++) begin
      if (frame >= 0 && frame < frames && map_word(bank, frame, address) === value) begin
        if (low < 0) low = frame;
        high = frame;
      end
    end
    if (high < 0) begin
      if (reports_first == 0) window_skipped++;
      else fail($sformatf("window %s word %0d reads %08h, expected frame %0d value %08h or frame %0d value %08h",
                          bank == 0 ? "coarse" : "fine", address, value, reports_first - 1,
                          map_word(bank, reports_first - 1, address), reports_last, map_word(bank, reports_last < frames ? reports_last : frames - 1, address)));
      return;
    end
    if (high < window_floor[bank][address])
      fail($sformatf("window %s word %0d went back to the value of frame %0d after frame %0d had been read",
                     bank == 0 ? "coarse" : "fine", address, high, window_floor[bank][address]));
    if (low > window_floor[bank][address]) window_floor[bank][address] = low;
    window_checked++;
  endtask

  task automatic read_full_map(int frame);
    logic [31:0] status;
    read_status(status);
    if (status[0] !== 1'b1 || int'(status[28:16]) != frame || status[3:1] != 3'b000)
      fail($sformatf("STATUS %08h after report %0d, expected MAP_READY with MAP_FRAME %0d, not BUSY, no full buffer", status, frame, frame));
    for (int address = 0; address < coarse_words; address++) begin
      reg_write(ADDRESS_WINDOW_ADDR, 32'(address));
      reg_expect(ADDRESS_WINDOW_DATA, coarse_maps[frame][address], $sformatf("coarse power %0d of frame %0d", address, frame));
    end
    for (int address = 0; address < fine_words; address++) begin
      reg_write(ADDRESS_WINDOW_ADDR, 32'h200 | 32'(address));
      reg_expect(ADDRESS_WINDOW_DATA, fine_maps[frame][address], $sformatf("fine power %0d of frame %0d", address, frame));
    end
    reg_expect(ADDRESS_WINDOW_ADDR, 32'h200 | 32'(fine_words - 1), "WINDOW_ADDR");
    read_status(status);
    if (status[0] !== 1'b1 || int'(status[28:16]) != frame) fail($sformatf("STATUS %08h after the map read of frame %0d", status, frame));
  endtask

  // Frames go one at a time, each after the report of the one before, with the configuration
  // that loaded_0.hex names for it.
  task automatic window_case(string case_name, int frames, int config_count);
    logic [31:0] status;
    int loaded [0:3];
    load_maps(case_name, 0, frames);
    for (int slot = 0; slot < config_count; slot++) load_config(slot, case_name, $sformatf("%c", 8'h41 + 8'(slot)));
    void'(load_list($sformatf("tests/cases/%s/loaded_0.hex", case_name)));
    for (int frame = 0; frame < frames; frame++) loaded[frame] = int'(list[frame + 1]);
    load_stream(case_name, 0);
    for (int bank = 0; bank < 2; bank++)
      for (int address = 0; address < 512; address++) window_floor[bank][address] = 0;
    read_status(status);
    if (status != 0) fail($sformatf("STATUS %08h before the first frame of %s, expected 0", status, case_name));

    for (int frame = 0; frame < frames; frame++) begin
      if (frame == 0 || loaded[frame] != loaded[frame - 1]) program_config(loaded[frame]);
      expect_frames(case_name, 0, frame, 1);
      start_source(frame * FRAME_WORDS, FRAME_WORDS);
      while (reports_since_reset < frame + 1) begin
        case (random_below(8))
          0, 1: read_status(status);
          2: reg_write(ADDRESS_WINDOW_DATA, random_word());
          3, 4: window_read(0, random_below(coarse_words), frames);
          default: window_read(1, random_below(fine_words), frames);
        endcase
      end
      read_full_map(frame);
    end
    check_segment_end(case_name, 0, frames);
  endtask

  // Every X is 0, so a pair's delay depends on u_y alone. rot gives azimuths 5 and 7 of the
  // test grid the same sine (-11586), so in each row they share every pair's phasors and
  // must have equal coarse powers, although different lanes score them. The Y spacing is
  // wide enough for the step phasors to use most Booth digit patterns.
  task automatic mirror_powers();
    int frame;
    logic [31:0] power_5;
    logic [31:0] power_7;
    for (int mic = 0; mic < 8; mic++) reg_write(ADDRESS_MIC0 + 8'(mic), {16'(1000 * mic - 3500), 16'h0});
    reg_write(ADDRESS_CONTROL, 32'h3);
    load_stream("window", 0);
    sink_check = 1'b0;
    frame = reports_since_reset;
    start_source(0, FRAME_WORDS);
    while (reports_since_reset <= frame) @(progress);
    sink_check = 1'b1;
    reg_expect(ADDRESS_LOADED_FRAME, 32'(frame), "LOADED_FRAME of the mirror frame");
    for (int row = 0; row < 4; row++) begin
      reg_write(ADDRESS_WINDOW_ADDR, 32'(8 * row + 5));
      reg_read(ADDRESS_WINDOW_DATA, power_5);
      reg_write(ADDRESS_WINDOW_ADDR, 32'(8 * row + 7));
      reg_read(ADDRESS_WINDOW_DATA, power_7);
      if (power_5 !== power_7)
        fail($sformatf("mics on the Y axis: coarse power %0d is %08h but %0d is %08h, expected equal",
                       8 * row + 5, power_5, 8 * row + 7, power_7));
    end
  endtask

  // window: the window case, then the ties case after a core reset, a mirror frame, and the
  // wide case after another core reset
  task automatic test_window();
    watchdog_cycles = 1_300_000;
    window_case("window", WINDOW_FRAMES, 1);
    pulse_core_reset(RESET_MIN_NS);
    window_case("ties", 4, 3);
    mirror_powers();
    pulse_core_reset(RESET_MIN_NS);
    window_case("wide", 3, 3);
    $display("%0d window reads checked during frames, %0d of the first frame of a case not checkable (earlier contents)", window_checked, window_skipped);
  endtask

  // config: configuration writes in mid-frame with and without APPLY
  task automatic wait_apply_taken();
    logic [31:0] control;
    do begin
      reg_read(ADDRESS_CONTROL, control);
    end while (control[1]);
  endtask

  task automatic test_config();
    logic [31:0] status;
    watchdog_cycles = 700_000;
    load_config(0, "config", "A");
    load_config(1, "config", "B");
    load_config(2, "config", "C");
    load_stream("config", 0);
    expect_frames("config", 0, 0, -1);
    if (expected_reports.size() != 20) abort_run("config needs four frames");
    program_config(0);
    reg_expect(ADDRESS_CONTROL, config_value(0, ADDRESS_CONTROL) | 32'h2, "CONTROL with APPLY pending");
    start_source(0, stream_length);

    // frame 0: B with APPLY, then part of C, which cancels it
    wait_apply_taken();
    reg_expect(ADDRESS_LOADED_FRAME, 32'(expected_loaded_frame("config", 0, 1)), "LOADED_FRAME in frame 0");
    write_config(1, 0, config_length[1]);
    apply_config(1);
    reg_expect(ADDRESS_CONTROL, config_value(1, ADDRESS_CONTROL) | 32'h2, "CONTROL after B and APPLY");
    check_config_registers(1, "B");
    write_config(2, 0, 4);
    reg_expect(ADDRESS_CONTROL, config_value(1, ADDRESS_CONTROL), "CONTROL after part of C (APPLY cancelled)");
    if (reports_since_reset != 0) fail("frame 0 ended before its configuration writes were done");

    // frame 1: rest of C with APPLY
    while (reports_since_reset < 1) @(progress);
    do begin
      read_status(status);
    end while (status[0]);
    write_config(2, 4, config_length[2] - 4);
    apply_config(2);
    reg_expect(ADDRESS_CONTROL, config_value(2, ADDRESS_CONTROL) | 32'h2, "CONTROL after C and APPLY");
    if (reports_since_reset != 1) fail("frame 1 ended before its configuration writes were done");

    // frames 2 and 3 use C
    wait_apply_taken();
    reg_expect(ADDRESS_LOADED_FRAME, 32'(expected_loaded_frame("config", 0, 3)), "LOADED_FRAME in frame 2");
    if (reports_since_reset != 2) fail($sformatf("APPLY was taken with %0d reports received, expected at the start of frame 2", reports_since_reset));
    wait_expected_reports();
    check_config_registers(2, "C");
    reg_expect(ADDRESS_CONTROL, config_value(2, ADDRESS_CONTROL), "CONTROL at the end");
    check_segment_end("config", 0, 4);
  endtask

  // malformed: intake rules, then a core reset in mid-frame
  task automatic test_malformed();
    longint cut;
    watchdog_cycles = 500_000;
    run_segment("malformed", 0);

    // half a good frame, cut by the reset
    cut = words_sent + 64'(FRAME_WORDS / 2) + 64'(random_below(100));
    start_source(0, FRAME_WORDS);
    while (words_sent < cut) wait_core_cycles(1);
    pulse_core_reset(RESET_MIN_NS);
    wait_source_idle();
    run_segment("malformed", 1);
  endtask

  // backpressure: long rpt_ready stalls, random source gaps
  logic backpressure_done;

  task automatic stall_reports();
    while (!backpressure_done) begin
      sink_hold = 1'b1;
      wait_core_cycles(random_range(2000, 30000));
      sink_hold = 1'b0;
      if (random_below(2) == 0) wait_core_cycles(random_range(1, 4));
      else wait_core_cycles(random_range(200, 2000));
    end
    sink_hold = 1'b0;
  endtask

  task automatic test_backpressure();
    logic [31:0] status;
    watchdog_cycles = 900_000;
    load_config(0, "backpressure", "A");
    program_config(0);
    load_stream("backpressure", 0);
    expect_frames("backpressure", 0, 0, -1);
    source_gap_percent = 20;
    source_gap_max = 40;
    backpressure_done = 1'b0;
    start_source(0, stream_length);
    fork
      stall_reports();
    join_none
    while (expected_reports.size() != 0) begin
      read_status(status);
      wait_core_cycles(random_range(1, 200));
    end
    backpressure_done = 1'b1;
    wait_source_idle();
    if (back_pressure_seen == 0) fail("never saw spec_ready low with both frame buffers full and a word waiting");
    if (frame_hold_seen == 0) fail("never saw a complete frame waiting while the report buffer was full");
    $display("back-pressure seen in %0d STATUS reads, frame-start hold in %0d", back_pressure_seen, frame_hold_seen);
    check_segment_end("backpressure", 0, 4);
  endtask

  // Core reset swept over register requests
  // The reset starts in steps of about 1 ns from just after reg_req rises to past the end of
  // the handshake, so it meets the request in every cycle of both clocks on both sides of the
  // crossing. An acknowledge on a clk_reg edge before the reset ends can only follow an access
  // performed before the reset, which the reset then undoes, and one after it only an access
  // performed again after the reset. A done flag already in the port's synchronizer reaches
  // the port within two clk_reg cycles, half the reset length, so no acknowledge of the first
  // kind comes late. ID reads the same on both sides.
  localparam int SWEEP_STEPS = 300;
  localparam real SWEEP_START_NS = -18.0;
  localparam int SWEEP_FIRST_CYCLE = -2;
  localparam int SWEEP_CYCLES = 32;

  task automatic sweep_core_reset(logic [31:0] track);
    int hits [0:2][0:SWEEP_CYCLES-1];
    int performed_before [0:2];
    int performed_after [0:2];
    int last_cycle;
    int fewest;
    real handshake_end;
    string names [0:2];
    names[0] = "MIC_2 write";
    names[1] = "TRACK read";
    names[2] = "ID read";
    for (int kind = 0; kind < 3; kind++) begin
      performed_before[kind] = 0;
      performed_after[kind] = 0;
      for (int cycle = 0; cycle < SWEEP_CYCLES; cycle++) hits[kind][cycle] = 0;
    end
    handshake_end = 0.0;

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        logic write;
        logic early;
        logic acknowledged;
        logic reset_over;
        logic [7:0] address;
        logic [31:0] data;
        logic [31:0] value;
        real accept_edge;
        real delay;
        real offset;
        int cycle;
        write = kind == 0;
        address = kind == 0 ? ADDRESS_MIC0 + 8'd2 : (kind == 1 ? ADDRESS_TRACK : ADDRESS_ID);
        data = random_word() | 32'h1;

        // value to read, a settled port and a random clk_reg edge parity
        reg_write(ADDRESS_TRACK, track);
        for (int idle = random_range(3, 4); idle > 0; idle--) wait_reg_drive_point();
        accept_edge = reg_edge_time + REG_PERIOD;
        offset = SWEEP_START_NS + real'(step) + real'(random_below(100)) / 100.0;
        delay = accept_edge + offset - $realtime;
        reset_over = 1'b0;
        fork
          begin
            #(delay);
            pulse_core_reset(RESET_MIN_NS);
            reset_over = 1'b1;
            ->progress;
          end
        join_none
        reg_access(write, address, data, value, acknowledged);
        while (!reset_over) @(progress);

        offset = core_reset_time - accept_edge;
        cycle = int'($floor(offset / core_period)) - SWEEP_FIRST_CYCLE;
        if (cycle >= 0 && cycle < SWEEP_CYCLES) hits[kind][cycle]++;
        if (!acknowledged) begin
          fail($sformatf("%s with a core reset %.2f ns after its first clk_reg edge was not acknowledged", names[kind], offset));
          continue;
        end
        if (core_reset_time > reg_ack_fall_edge && reg_ack_fall_edge - accept_edge > handshake_end)
          handshake_end = reg_ack_fall_edge - accept_edge;

        early = reg_ack_edge < core_release_time;
        if (early) performed_before[kind]++;
        else performed_after[kind]++;
        case (kind)
          0: reg_expect(address, early ? 32'h0 : data,
                        $sformatf("MIC_2 after a write of %08h acknowledged %s the end of a core reset %.2f ns after its first clk_reg edge",
                                  data, early ? "before" : "after", offset));
          1: begin
            if (value !== (early ? track : 32'h0))
              fail($sformatf("TRACK read acknowledged %s the end of a core reset %.2f ns after its first clk_reg edge returns %08h, expected %08h",
                             early ? "before" : "after", offset, value, early ? track : 32'h0));
            reg_expect(ADDRESS_TRACK, 32'h0, $sformatf("TRACK after a read met by a core reset %.2f ns after its first clk_reg edge", offset));
          end
          default:
            if (value !== ID_VALUE)
              fail($sformatf("ID read met by a core reset %.2f ns after its first clk_reg edge returns %08h", offset, value));
        endcase
      end
    end

    // The handshake ends when the port's done synchronizer has seen the core drop its flag,
    // at most three clk_reg cycles after reg_ack falls. Every clk_core cycle from the one
    // before the accepting edge to that end must have met a reset of each kind twice.
    last_cycle = int'($floor((handshake_end + 3.0 * REG_PERIOD) / core_period)) - SWEEP_FIRST_CYCLE;
    if (handshake_end == 0.0 || last_cycle >= SWEEP_CYCLES
        || SWEEP_START_NS + real'(SWEEP_STEPS) < handshake_end + 3.0 * REG_PERIOD + core_period)
      fail($sformatf("core reset sweep does not reach the end of the handshake (%.2f ns after the accepting edge)", handshake_end));
    if (last_cycle >= SWEEP_CYCLES) last_cycle = SWEEP_CYCLES - 1;
    fewest = 1 << 30;
    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = -1 - SWEEP_FIRST_CYCLE; cycle <= last_cycle; cycle++) begin
        if (hits[kind][cycle] < fewest) fewest = hits[kind][cycle];
        if (hits[kind][cycle] < 2)
          fail($sformatf("core reset sweep met the %s in clk_core cycle %0d of the handshake %0d times", names[kind], cycle + SWEEP_FIRST_CYCLE, hits[kind][cycle]));
      end
      if (performed_before[kind] == 0 || performed_after[kind] == 0)
        fail($sformatf("core reset sweep: %s performed %0d times before and %0d times after the reset, expected both",
                       names[kind], performed_before[kind], performed_after[kind]));
      $display("core reset sweep, %s: performed before the reset %0d times, after it %0d times", names[kind], performed_before[kind], performed_after[kind]);
    end
    $display("core reset sweep: clk_core cycles -1 to %0d of the handshake (reg_ack falls %.2f ns after the accepting edge), each met at least %0d times by every kind",
             last_cycle + SWEEP_FIRST_CYCLE, handshake_end, fewest);
  endtask

  // reset_core: core reset during a frame, a report and register requests
  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] track;
    logic acknowledged;
    logic reset_over;
    int stop;
    watchdog_cycles = 450_000;
    load_config(0, "talkers2", "A");
    load_stream("talkers2", 0);
    track = config_value(0, ADDRESS_TRACK);

    // during a frame, with a request raised inside the reset
    program_config(0);
    start_source(0, FRAME_WORDS);
    wait_core_cycles(random_range(200, 30000));
    wait_clear_of_edges(1'b1, 1'b0);
    assert_core_reset();
    fork
      begin
        #(RESET_MIN_NS);
        release_core_reset();
      end
    join_none
    reg_access(1'b0, ADDRESS_TRACK, '0, value, acknowledged);
    if (!acknowledged) fail("read raised during the core reset was not acknowledged");
    else if (reg_ack_time <= core_reset_time + RESET_MIN_NS) fail("read raised during the core reset was acknowledged before the reset ended");
    else if (value !== 32'h0) fail($sformatf("TRACK read raised during the core reset returns %08h, expected the reset value 0", value));
    wait_source_idle();

    // during a report, then an access in the first clk_reg cycle after it
    program_config(0);
    stop = random_range(1, 4);
    sink_stop_position = stop;
    start_source(0, FRAME_WORDS);
    while (report_fill != stop) wait_core_cycles(1);
    wait_core_cycles(random_range(2, 60));
    if (rpt_valid !== 1'b1) fail("no report word offered while the sink holds rpt_ready low");
    pulse_core_reset(RESET_MIN_NS);
    wait_reg_drive_point();
    reg_write(ADDRESS_TRACK, track);
    sink_stop_position = -1;
    reg_expect(ADDRESS_TRACK, track, "TRACK written in the first cycle after the core reset");
    wait_source_idle();

    // during register requests, in mid-traffic
    for (int round = 0; round < 8; round++) begin
      logic write;
      logic [31:0] data;
      real offset;
      program_config(0);
      start_source(0, FRAME_WORDS);
      wait_core_cycles(random_range(100, 1500));
      write = round[0] == 1'b0;
      data = random_word() | 32'h1;
      offset = real'(random_below(24000)) / 100.0;
      reset_over = 1'b0;
      reg_drive_point();
      fork
        begin
          #(offset);
          pulse_core_reset(RESET_MIN_NS);
          reset_over = 1'b1;
          ->progress;
        end
      join_none
      reg_access(write, write ? ADDRESS_MIC0 + 8'd2 : ADDRESS_TRACK, data, value, acknowledged);
      while (!reset_over) @(progress);
      if (!acknowledged) fail($sformatf("%s cut by a core reset %.2f ns after reg_req was not acknowledged", write ? "write" : "read", offset));
      else if (!write && reg_ack_time < core_reset_time && value !== track)
        fail($sformatf("TRACK read acknowledged before a core reset returns %08h, expected %08h", value, track));
      if (write) begin
        reg_read(ADDRESS_MIC0 + 8'd2, value);
        if (reg_ack_time < core_reset_time && value !== 32'h0)
          fail($sformatf("MIC_2 reads %08h after a write acknowledged before the core reset, expected 0", value));
        if (value !== 32'h0 && value !== data)
          fail($sformatf("MIC_2 reads %08h after a write of %08h cut by a core reset, expected it or 0", value, data));
      end else if (value !== track && value !== 32'h0) begin
        fail($sformatf("TRACK read cut by a core reset returns %08h, expected %08h or 0", value, track));
      end
      wait_source_idle();
    end

    // requests taken just before a core reset
    // A request whose core reset starts less than two clk_core cycles after the clk_reg edge
    // that takes it cannot have passed the core's request synchronizer, so it is performed
    // after the reset. The write must land, and the read must return and leave the reset
    // value. Reads drive random reg_wdata, so that a read performed as a write shows.
    for (int step = 0; step < 48; step++) begin
      logic write;
      logic [31:0] data;
      real accept_edge;
      real offset;
      write = step[0] == 1'b0;
      data = random_word() | 32'h1;
      offset = REG_PERIOD - 12.0 + 1.5 * real'(step / 2);
      if (!write) reg_write(ADDRESS_TRACK, track);
      reset_over = 1'b0;
      reg_drive_point();
      accept_edge = $realtime + REG_PERIOD - 1.0;
      fork
        begin
          #(offset);
          pulse_core_reset(RESET_MIN_NS);
          reset_over = 1'b1;
          ->progress;
        end
      join_none
      reg_access(write, write ? ADDRESS_MIC0 + 8'd2 : ADDRESS_TRACK, data, value, acknowledged);
      while (!reset_over) @(progress);
      offset = core_reset_time - accept_edge;
      if (!acknowledged) begin
        fail($sformatf("%s with a core reset %.2f ns after its first clk_reg edge was not acknowledged", write ? "write" : "read", offset));
      end else if (offset < 2.0 * core_period) begin
        if (write) begin
          reg_expect(ADDRESS_MIC0 + 8'd2, data, $sformatf("MIC_2 after a write with a core reset %.2f ns after its first clk_reg edge", offset));
        end else begin
          if (value !== 32'h0)
            fail($sformatf("TRACK read with a core reset %.2f ns after its first clk_reg edge returns %08h, expected the reset value 0", offset, value));
          reg_expect(ADDRESS_TRACK, 32'h0, $sformatf("TRACK after a read with a core reset %.2f ns after its first clk_reg edge", offset));
        end
      end
    end

    // in every cycle of a register request
    sweep_core_reset(track);

    // in each cycle after the last word of a frame
    // The frame is lost with the buffers even while its phases are still in the intake
    // pipeline, so no frame may start after the reset.
    for (int delay = 0; delay < 20; delay++) begin
      logic [31:0] status;
      start_source(0, FRAME_WORDS);
      wait_source_idle();
      wait_core_cycles(delay);
      pulse_core_reset(RESET_MIN_NS);
      wait_core_cycles(40);
      reg_read(ADDRESS_STATUS, status);
      if (status !== 32'h0)
        fail($sformatf("STATUS %08h after a core reset %0d cycles after the last word of a frame, expected 0", status, delay));
    end

    // normal operation afterwards
    program_config(0);
    expect_frames("talkers2", 0, 0, 1);
    start_source(0, FRAME_WORDS);
    wait_expected_reports();
    check_segment_end("talkers2", 0, 1);
    $display("%0d core resets, %0d reports cut", core_resets, reports_cut);
  endtask

  // reset_reg: register-port reset swept over a write and a read transfer
  task automatic test_reset_reg();
    logic [7:0] write_address;
    logic [7:0] read_address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_value;
    logic [31:0] value;
    logic acknowledged;
    logic reset_over;
    int landed;
    int not_landed;
    watchdog_cycles = 450_000;
    write_address = ADDRESS_MIC0 + 8'd5;
    read_address = ADDRESS_MIC0 + 8'd6;
    load_config(0, "talkers2", "A");
    program_config(0);
    load_stream("talkers2", 0);
    expect_frames("talkers2", 0, 0, -1);
    start_source(0, stream_length);

    // MIC writes below must not cancel the APPLY of frame 0
    wait_apply_taken();
    old_value = 32'h3C5A_96E1;
    read_value = 32'h6B1D_E24F;
    reg_write(write_address, old_value);
    reg_write(read_address, read_value);
    landed = 0;
    not_landed = 0;

    for (int variant = 0; variant < 4; variant++) begin
      logic write;
      write = variant < 2;
      reg_hold_through_reset = variant[0];
      for (int step = 0; step < 66; step++) begin
        real offset;
        offset = 4.0 * real'(step) + real'(random_below(400)) / 100.0;
        new_value = ~old_value;
        reset_over = 1'b0;
        reg_drive_point();
        fork
          begin
            #(offset);
            pulse_reg_reset(RESET_MIN_NS);
            reset_over = 1'b1;
            ->progress;
          end
        join_none
        reg_access(write, write ? write_address : read_address, new_value, value, acknowledged);
        if (reg_hold_through_reset && !acknowledged)
          fail($sformatf("request held through a port reset (%.2f ns after reg_req) was not acknowledged", offset));
        if (!write && acknowledged && value !== read_value)
          fail($sformatf("read cut by a port reset %.2f ns after reg_req returns %08h, expected %08h", offset, value, read_value));
        while (!reset_over) @(progress);

        // first clk_reg cycle after the reset
        reg_hold_through_reset = 1'b0;
        wait_reg_drive_point();
        if (write) begin
          reg_read(write_address, value);
          if (value === new_value) landed++;
          else if (value === old_value) not_landed++;
          else fail($sformatf("write of %08h over %08h cut by a port reset %.2f ns after reg_req left %08h",
                              new_value, old_value, offset, value));
          if (value !== new_value && (variant[0] || (acknowledged && reg_ack_time < reg_reset_time)))
            fail($sformatf("write of %08h (%s) did not land, register reads %08h",
                           new_value, variant[0] ? "held through the port reset" : "acknowledged before the port reset", value));
          old_value = value;
        end else begin
          reg_expect(read_address, read_value, "register read after a port reset");
        end
        reg_hold_through_reset = variant[0];
      end
    end
    reg_hold_through_reset = 1'b0;
    $display("port resets: %0d, cut writes landed %0d, not landed %0d", reg_port_resets, landed, not_landed);

    // the core was not disturbed
    wait_expected_reports();
    check_segment_end("talkers2", 0, 3);
  endtask

  // reset_both: both resets together after random traffic
  logic traffic_stop;
  logic traffic_done;

  task automatic random_register_traffic();
    logic [31:0] value;
    logic acknowledged;
    while (!traffic_stop) begin
      case (random_below(5))
        0: reg_access(1'b0, 8'(random_below(32)), '0, value, acknowledged);
        1: reg_access(1'b1, ADDRESS_WINDOW_ADDR, random_word(), value, acknowledged);
        2: reg_access(1'b0, ADDRESS_WINDOW_DATA, '0, value, acknowledged);
        3: reg_access(1'b1, ADDRESS_MIC0 + 8'(random_below(8)), random_word(), value, acknowledged);
        default: reg_access(1'b1, random_below(2) == 0 ? ADDRESS_TRACK : ADDRESS_CONTROL, random_word() | 32'h1, value, acknowledged);
      endcase
    end
    traffic_done = 1'b1;
    ->progress;
  endtask

  task automatic check_reset_values();
    reg_expect(ADDRESS_ID, ID_VALUE, "ID");
    reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL");
    reg_expect(ADDRESS_STATUS, 32'h0, "STATUS");
    reg_expect(ADDRESS_FRAME_COUNT, 32'h0, "FRAME_COUNT");
    reg_expect(ADDRESS_DROP_COUNT, 32'h0, "DROP_COUNT");
    reg_expect(ADDRESS_LOADED_FRAME, 32'h0, "LOADED_FRAME");
    reg_expect(ADDRESS_TRACK, 32'h0, "TRACK");
    reg_expect(ADDRESS_WINDOW_ADDR, 32'h0, "WINDOW_ADDR");
    for (int mic = 0; mic < 8; mic++) reg_expect(ADDRESS_MIC0 + 8'(mic), 32'h0, $sformatf("MIC_%0d", mic));
  endtask

  task automatic test_reset_both();
    int busy_cycles;
    logic [31:0] control;
    watchdog_cycles = 300_000;
    load_config(0, "talkers2", "A");
    load_stream("talkers2", 0);

    // random start state; random writes wait for the first APPLY, since cancelling it
    // would leave the full grid of the reset shadows
    sink_check = 1'b0;
    sink_stall_percent = 5;
    sink_stall_max = 400;
    source_gap_percent = 10;
    source_gap_max = 20;
    source_corrupt_interval = 2000;
    program_config(0);
    start_source(0, stream_length);
    do begin
      reg_read(ADDRESS_CONTROL, control);
    end while (control[1] && source_busy);
    traffic_stop = 1'b0;
    traffic_done = 1'b0;
    fork
      random_register_traffic();
    join_none
    busy_cycles = random_range(1000, 75000);
    wait_core_cycles(busy_cycles);
    traffic_stop = 1'b1;
    pulse_both_resets(RESET_MIN_NS);
    while (!traffic_done) @(progress);
    wait_source_idle();
    $display("%0t: both resets after %0d cycles of random traffic (%0d words sent, %0d reports)",
             $realtime, busy_cycles, words_sent, reports_received);

    // back to normal
    sink_check = 1'b1;
    sink_stall_percent = 0;
    source_gap_percent = 0;
    source_corrupt_interval = 0;
    check_reset_values();
    program_config(0);
    expect_frames("talkers2", 0, 0, 1);
    start_source(0, FRAME_WORDS);
    wait_expected_reports();
    check_segment_end("talkers2", 0, 1);
  endtask

  // regs: register map and port protocol
  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      ADDRESS_CONTROL: return CONTROL_MASK;
      ADDRESS_TRACK: return TRACK_MASK;
      ADDRESS_WINDOW_ADDR: return WINDOW_ADDR_MASK;
      default: return address >= ADDRESS_MIC0 && address < ADDRESS_MIC0 + 8'd8 ? 32'hFFFF_FFFF : 32'h0;
    endcase
  endfunction

  // register map as the reads with random reg_wdata in test_regs leave it
  function automatic logic [31:0] register_value(logic [7:0] address);
    case (address)
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_CONTROL: return 32'h3;
      ADDRESS_TRACK: return 32'h000A_1B3C;
      ADDRESS_WINDOW_ADDR: return 32'h2C7;
      default: return address >= ADDRESS_MIC0 && address < ADDRESS_MIC0 + 8'd8 ? 32'h9E37_79B9 * 32'(address - ADDRESS_MIC0 + 8'd1) : 32'h0;
    endcase
  endfunction

  task automatic test_regs();
    logic [31:0] patterns [0:3];
    logic [31:0] value;
    watchdog_cycles = 200_000;
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_5A5A;
    patterns[3] = 32'h5A5A_A5A5;

    // reset values; WINDOW_DATA shows memory contents and has none
    check_reset_values();
    reg_read(ADDRESS_WINDOW_DATA, value);

    // read-only registers ignore writes
    for (int address = 0; address <= 5; address++) begin
      logic [31:0] previous;
      if (address == 1) continue;
      reg_read(8'(address), previous);
      reg_write(8'(address), 32'hFFFF_FFFF);
      reg_expect(8'(address), previous, "read-only register after a write");
    end
    reg_write(ADDRESS_WINDOW_DATA, 32'hFFFF_FFFF);

    // WINDOW_DATA writes spread over the clock phases
    for (int round = 0; round < 12; round++) begin
      wait_core_cycles(random_range(1, 12));
      reg_write(ADDRESS_WINDOW_DATA, random_word());
    end
    reg_expect(ADDRESS_WINDOW_ADDR, 32'h0, "WINDOW_ADDR after WINDOW_DATA writes");

    // read-write fields; CONTROL bit 1 reads back as APPLY pending and bit 2 is LOW_CUT
    for (int pattern = 0; pattern < 4; pattern++) begin
      reg_write(ADDRESS_CONTROL, patterns[pattern]);
      reg_expect(ADDRESS_CONTROL, patterns[pattern] & CONTROL_MASK, "CONTROL");
      reg_write(ADDRESS_TRACK, patterns[pattern]);
      reg_expect(ADDRESS_TRACK, patterns[pattern] & TRACK_MASK, "TRACK");
      reg_write(ADDRESS_WINDOW_ADDR, patterns[pattern]);
      reg_expect(ADDRESS_WINDOW_ADDR, patterns[pattern] & WINDOW_ADDR_MASK, "WINDOW_ADDR");
    end
    reg_write(ADDRESS_CONTROL, 32'h4);
    reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after writing LOW_CUT alone");
    reg_write(ADDRESS_CONTROL, 32'h5);
    reg_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after writing GRID and LOW_CUT");
    for (int mic = 0; mic < 8; mic++) reg_write(ADDRESS_MIC0 + 8'(mic), {4'(mic), 12'hA5C, 4'(mic), 12'h3E1} ^ {16'h0, 16'(mic * 37)});
    for (int mic = 0; mic < 8; mic++)
      reg_expect(ADDRESS_MIC0 + 8'(mic), {4'(mic), 12'hA5C, 4'(mic), 12'h3E1} ^ {16'h0, 16'(mic * 37)}, $sformatf("MIC_%0d", mic));

    // APPLY is set by CONTROL bit 1 and cleared by configuration writes
    reg_write(ADDRESS_CONTROL, 32'h3);
    reg_write(ADDRESS_WINDOW_ADDR, 32'h15);
    reg_expect(ADDRESS_CONTROL, 32'h3, "CONTROL with APPLY pending after a WINDOW_ADDR write");
    reg_write(ADDRESS_TRACK, 32'h0002_00C8);
    reg_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after a TRACK write cancelled APPLY");
    reg_write(ADDRESS_CONTROL, 32'h2);
    reg_write(ADDRESS_MIC0 + 8'd3, 32'h0123_4567);
    reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after a MIC_3 write cancelled APPLY");
    reg_write(ADDRESS_CONTROL, 32'h3);
    reg_write(ADDRESS_CONTROL, 32'h1);
    reg_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after a write without APPLY");

    // every other address reads 0 and keeps nothing
    for (int address = 0; address < 256; address++) begin
      if (address <= 8 || (address >= 16 && address < 24)) continue;
      reg_write(8'(address), 32'hFFFF_FFFF);
      reg_expect(8'(address), 32'h0, "unlisted address");
    end
    reg_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after the unlisted writes");
    reg_expect(ADDRESS_TRACK, 32'h0002_00C8, "TRACK after the unlisted writes");
    reg_expect(ADDRESS_WINDOW_ADDR, 32'h15, "WINDOW_ADDR after the unlisted writes");
    reg_expect(ADDRESS_MIC0 + 8'd3, 32'h0123_4567, "MIC_3 after the unlisted writes");
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after the unlisted writes");

    // reads ignore reg_wdata
    // Every read drives random reg_wdata. APPLY is left pending, so a read that acts as a
    // write to CONTROL, TRACK or a MIC also shows in CONTROL.
    reg_write(ADDRESS_TRACK, 32'h000A_1B3C);
    reg_write(ADDRESS_WINDOW_ADDR, 32'h2C7);
    for (int mic = 0; mic < 8; mic++) reg_write(ADDRESS_MIC0 + 8'(mic), 32'h9E37_79B9 * 32'(mic + 1));
    reg_write(ADDRESS_CONTROL, 32'h3);
    for (int round = 0; round < 2; round++) begin
      for (int address = 0; address < 256; address++) begin
        if (address == int'(ADDRESS_WINDOW_DATA)) reg_read(ADDRESS_WINDOW_DATA, value);
        else reg_expect(8'(address), register_value(8'(address)), "register read with random reg_wdata");
      end
    end
    for (int address = 0; address < 32; address++)
      if (register_mask(8'(address)) != 32'h0)
        reg_expect(8'(address), register_value(8'(address)), "register after 512 reads with random reg_wdata");

    // a core reset clears the registers
    pulse_core_reset(RESET_MIN_NS);
    check_reset_values();
  endtask

  // Main
  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    core_cycle = 0;
    watchdog_cycles = 100_000;
    core_edge_time = 0.0;
    reg_edge_time = 0.0;
    core_reset_done = 1'b0;
    reg_reset_done = 1'b0;
    core_resets = 0;
    reg_port_resets = 0;
    core_reset_time = 0.0;
    reg_reset_time = 0.0;
    core_release_time = 0.0;
    reg_release_time = 0.0;
    reg_hold_through_reset = 1'b0;
    stream_length = 0;
    source_busy = 1'b0;
    source_abort = 1'b0;
    source_taken = 1'b0;
    source_state = SOURCE_IDLE;
    source_index = 0;
    source_end = 0;
    source_gap = 0;
    source_start_cycle = 0;
    source_gap_percent = 0;
    source_gap_max = 0;
    source_corrupt_interval = 0;
    words_sent = 0;
    spec_ready_changes = 0;
    spec_ready_level = 1'b0;
    intake_index = 0;
    intake_hunting = 1'b0;
    frames_complete = 0;
    ready_checked = 0;
    core_reset_before = 1'b0;
    report_offered = 1'b0;
    offered_word = '0;
    core_released = 0;
    report_fill = 0;
    report_hunting = 1'b0;
    report_cut_allowed = 1'b0;
    report_restart_due = 1'b0;
    sink_check = 1'b1;
    sink_hold = 1'b0;
    sink_stop_position = -1;
    sink_stall_percent = 0;
    sink_stall_max = 0;
    sink_stall = 0;
    reports_received = 0;
    reports_since_reset = 0;
    reports_cut = 0;
    reg_ack_time = 0.0;
    reg_ack_edge = 0.0;
    reg_ack_fall_edge = 0.0;
    reg_accesses = 0;
    reg_latency_min = 1 << 30;
    reg_latency_max = 0;
    reg_latency_checked = 0;
    reg_reset_before = 1'b0;
    ack_before = 1'b0;
    req_before = 1'b0;
    rdata_before = '0;
    coarse_words = 0;
    fine_words = 0;
    last_map_frame = -1;
    back_pressure_seen = 0;
    frame_hold_seen = 0;
    window_checked = 0;
    window_skipped = 0;
    backpressure_done = 1'b0;
    traffic_stop = 1'b0;
    traffic_done = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "regs";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 13.333;

    // clk_core phases in whole picoseconds, so the edges do not drift from the period
    begin
      longint period_ps;
      period_ps = longint'(core_period * 1000.0);
      core_period = real'(period_ps) / 1000.0;
      core_high = real'(period_ps / 2) / 1000.0;
      core_low = core_period - core_high;
    end
    random_state = (seed * 32'h9E37_79B9) ^ 32'h2545_F491;
    if (random_state == 0) random_state = 32'h1;
    noise_state = (seed * 32'h85EB_CA6B) ^ 32'h6A09_E667;
    if (noise_state == 0) noise_state = 32'h1;
    reg_phase = real'(random_below(20000)) / 1000.0;
    reg_edge_time = reg_phase - REG_PERIOD;
    $display("test %s, seed %0d, clk_core %.3f ns, clk_reg 20 ns from %.3f ns", test_name, seed, core_period, reg_phase);

    clk_core = 1'b0;
    clk_reg = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    spec_valid = 1'b0;
    spec_data = '0;
    spec_mic = '0;
    spec_bin = '0;
    spec_last = 1'b0;
    rpt_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    fork
      run_core_clock();
      run_reg_clock();
    join_none

    // power-up reset of both domains
    #(RESET_MIN_NS + 40.0);
    release_core_reset();
    release_reg_reset();
    core_reset_done = 1'b1;
    reg_reset_done = 1'b1;
    wait_core_cycles(4);

    case (test_name)
      "workload": test_workload();
      "talkers": test_talkers();
      "window": test_window();
      "config": test_config();
      "malformed": test_malformed();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "regs": test_regs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (expected_reports.size() != 0) fail($sformatf("%0d report words never arrived", expected_reports.size()));
    end_run();
  end

endmodule
