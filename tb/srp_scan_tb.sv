// Scan shift test of the gate-level srp netlist
`timescale 1ns / 1ps

module srp_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;
  localparam int MARGIN = 32;
  localparam int CYCLES_MAX = 16384;

  logic       shift_clock;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  // Shift mode with both clock ports on the shift clock. The functional inputs are held
  // at 0 so that the logic between the flops settles to known values.
  srp dut (
    .clk_core   (shift_clock),
    .clk_reg    (shift_clock),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .spec_valid (1'b0),
    .spec_last  (1'b0),
    .spec_mic   (3'd0),
    .spec_bin   (8'd0),
    .spec_data  (32'd0),
    .spec_ready (),
    .rpt_ready  (1'b0),
    .rpt_valid  (),
    .rpt_data   (),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  ()
  );

  int   length [CHAINS];
  logic invert [CHAINS];
  logic stream [CHAINS][CYCLES_MAX];
  logic observed [CHAINS][CYCLES_MAX];
  int   segment;
  int   cycles;
  int   failures;

  // chain lengths from the netlist trace
  task automatic read_chains();
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      invert[chain] = 1'b0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        length[chain] = value;
      end
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        invert[chain] = value[0];
      end
    end
  endtask

  // Three segments of (longest chain + MARGIN) bits, then zeros until the last segment
  // has come out: pseudo-random, 0011 repeated, all ones.
  task automatic make_streams();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        case (cycle / segment)
          0: stream[chain][cycle] = state[31];
          1: stream[chain][cycle] = ((cycle + chain) >> 1) & 1;
          2: stream[chain][cycle] = 1'b1;
          default: stream[chain][cycle] = 1'b0;
        endcase
      end
    end
  endtask

  // Smallest delay at which the whole output matches the input, or -1. The search stops
  // where the random segment would no longer be compared in full.
  function automatic int matching_delay(input int chain);
    int cycle;
    for (int delay = 1; delay <= cycles - segment; delay++) begin
      for (cycle = delay; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== (stream[chain][cycle - delay] ^ invert[chain])) break;
      end
      if (cycle == cycles) return delay;
    end
    return -1;
  endfunction

  task automatic check_chain(input int chain);
    int wrong;
    int unknown;
    int first;
    int delay;
    logic expected;
    logic sample;
    wrong = 0;
    unknown = 0;
    first = -1;
    if (length[chain] <= 0) begin
      $display("chain %0d FAIL: no length from the netlist trace", chain);
      failures++;
      return;
    end
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      expected = stream[chain][cycle - length[chain]] ^ invert[chain];
      sample = observed[chain][cycle];
      if (sample !== 1'b0 && sample !== 1'b1) unknown++;
      if (sample !== expected) begin
        wrong++;
        if (first < 0) first = cycle;
      end
    end
    if (wrong == 0) begin
      $display("chain %0d length %0d PASS, %0d bits checked", chain, length[chain],
               cycles - length[chain]);
      return;
    end
    failures++;
    delay = matching_delay(chain);
    $display("chain %0d length %0d FAIL, %0d of %0d bits wrong, %0d unknown, first at cycle %0d (expected %b, got %b)",
             chain, length[chain], wrong, cycles - length[chain], unknown, first,
             stream[chain][first - length[chain]] ^ invert[chain], observed[chain][first]);
    if (delay < 0) begin
      $display("chain %0d: the output matches the input at no delay", chain);
    end else begin
      $display("chain %0d: the output matches the input delayed by %0d cycles", chain, delay);
    end
  endtask

  initial begin
    int longest;
    shift_clock = 1'b0;
    scan_in = '0;
    failures = 0;
    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
    end
    segment = longest + MARGIN;
    cycles = 3 * segment + longest;
    if (longest == 0 || cycles > CYCLES_MAX) begin
      $display("simulation FAIL: longest chain %0d is outside 1 to %0d", longest,
               (CYCLES_MAX - 3 * MARGIN) / 4);
      $finish;
    end
    make_streams();

    // shift
    // Each cycle samples scan_out and drives scan_in a quarter period after the falling
    // edge, so that flops of either edge have settled. Bit n of the input is then due at
    // scan_out in cycle n + length.
    #(PERIOD / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
      #(PERIOD / 4) shift_clock = 1'b1;
      #(PERIOD / 2) shift_clock = 1'b0;
      #(PERIOD / 4);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failures == 0) begin
      $display("simulation PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("simulation FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
