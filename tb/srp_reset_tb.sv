// Four-state check that no control output of srp is unknown after reset
`timescale 1ns / 1ps

module srp_reset_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real REG_PERIOD = 20.0;
  localparam real CORE_PHASE = 4.1;
  localparam real REG_PHASE = 11.7;
  localparam real RESET_NS = 80.0;
  localparam real WATCHDOG_NS = 50000.0;
  localparam int RUN_CYCLES = 600;
  localparam int REG_TIMEOUT = 40;
  localparam int MESSAGE_LIMIT = 20;

  localparam logic [7:0] ADDRESS_TRACK = 8'h06;
  localparam logic [31:0] TRACK_VALUE = 32'h000A_0123;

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
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run state
  logic checking;
  int   core_cycles;
  int   checks;
  int   unknowns;
  int   mismatches;
  int   accesses;

  // Reset values of the readable registers, WINDOW_DATA excepted because the power banks
  // start with unknown content
  logic [7:0]  reset_address [0:15];
  logic [31:0] reset_value [0:15];

  initial begin
    for (int index = 0; index < 8; index++) begin
      reset_address[index] = 8'(index);
      reset_value[index] = 32'h0;
      reset_address[index + 8] = 8'h10 + 8'(index);
      reset_value[index + 8] = 32'h0;
    end
    reset_value[0] = 32'h5352_5001;
  end

  // Clocks with unrelated phases
  initial begin
    clk_core = 1'b0;
    #(CORE_PHASE);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(REG_PHASE);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // Messages
  function automatic void unknown(string name, string value);
    unknowns++;
    if (unknowns + mismatches <= MESSAGE_LIMIT) begin
      $display("UNKNOWN at %0t: %s = %s", $realtime, name, value);
    end
  endfunction

  function automatic void mismatch(string message);
    mismatches++;
    if (unknowns + mismatches <= MESSAGE_LIMIT) begin
      $display("MISMATCH at %0t: %s", $realtime, message);
    end
  endfunction

  function automatic void finish_run();
    $display("%0d clk_core cycles after reset, %0d edge checks, %0d register accesses",
             core_cycles, checks, accesses);
    if (unknowns == 0 && mismatches == 0 && checks > 0) begin
      $display("RESET XCHECK PASS (%0d checks, 0 unknown, 0 mismatches)", checks);
      $finish;
    end
    $display("RESET XCHECK FAIL (%0d checks, %0d unknown, %0d mismatches)",
             checks, unknowns, mismatches);
    $fatal(1, "reset check failed");
  endfunction

  // Output checks on every edge
  // Data words are checked only while their valid or acknowledge is high, as the receiver
  // reads them.
  always @(clk_core) begin
    if (checking) begin
      checks++;
      if ($isunknown(spec_ready)) unknown("spec_ready", $sformatf("%b", spec_ready));
      if ($isunknown(rpt_valid)) unknown("rpt_valid", $sformatf("%b", rpt_valid));
      if (rpt_valid === 1'b1 && $isunknown(rpt_data)) begin
        unknown("rpt_data", $sformatf("%h", rpt_data));
      end
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(clk_reg) begin
    if (checking) begin
      checks++;
      if ($isunknown(reg_ack)) unknown("reg_ack", $sformatf("%b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        unknown("reg_rdata", $sformatf("%h", reg_rdata));
      end
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(posedge clk_core) begin
    if (checking) core_cycles++;
  end

  // Four-phase register access, driven at the falling edge of clk_reg
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;

    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      mismatch($sformatf("no reg_ack within %0d clk_reg cycles at address 0x%02h", REG_TIMEOUT,
                         address));
    end
    read_data = reg_rdata;

    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      mismatch($sformatf("reg_ack still high %0d clk_reg cycles after reg_req fell", REG_TIMEOUT));
    end
    accesses++;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;

    reg_access(1'b0, address, 32'h0, value);
    if (value !== expected) begin
      mismatch($sformatf("register 0x%02h read %h, expected %h", address, value, expected));
    end
  endtask

  // Reset, idle run and register accesses
  initial begin
    logic [31:0] ignored;

    $timeformat(-9, 3, " ns", 0);
    checking = 1'b0;
    core_cycles = 0;
    checks = 0;
    unknowns = 0;
    mismatches = 0;
    accesses = 0;

    // Every input is known from time 0, and the flops and macros start unknown.
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    spec_valid = 1'b0;
    spec_data = 32'h0;
    spec_mic = 3'd0;
    spec_bin = 8'd0;
    spec_last = 1'b0;
    rpt_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;

    // Both resets at their minimum length
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    checking = 1'b1;
    if (spec_ready !== 1'b0) mismatch("spec_ready not low at the end of the core reset");
    if (rpt_valid !== 1'b0) mismatch("rpt_valid not low at the end of the core reset");
    if (reg_ack !== 1'b0) mismatch("reg_ack not low at the end of the register-port reset");

    repeat (20) @(posedge clk_core);
    for (int index = 0; index < 16; index++) begin
      reg_expect(reset_address[index], reset_value[index]);
    end
    reg_access(1'b1, ADDRESS_TRACK, TRACK_VALUE, ignored);
    reg_expect(ADDRESS_TRACK, TRACK_VALUE);

    while (core_cycles < RUN_CYCLES) @(posedge clk_core);
    if (spec_ready !== 1'b1) mismatch("spec_ready not high in idle with both frame buffers free");
    if (rpt_valid !== 1'b0) mismatch("rpt_valid high without any frame");
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    mismatch("watchdog expired");
    finish_run();
  end

endmodule
