// A lane scores one direction per batch. Every broadcast pair-bin is multiplied by the lane's
// steering phasor and the real part is added to the sum, while the phasor steps on by one
// complex multiply with the pair's step phasor. We load the next pair's start and step from
// the phasor bus ahead of time and swap them in on load_next, and the batch sum stays in
// power until the next batch ends.

module srp_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        phasor_valid,
  input  logic [2:0]  phasor_lane,
  input  logic        phasor_step,
  input  logic [23:0] phasor_data,

  input  logic        bin_valid,
  input  logic [15:0] bin_data,
  input  logic        batch_first,
  input  logic        batch_last,
  input  logic        load_next,

  output logic [31:0] power
);

  // next-pair phasors from the bus
  logic [23:0] next_start;
  logic [23:0] next_step;
  logic        bus_hit;

  assign bus_hit = phasor_valid && (phasor_lane == 3'(INDEX));

  always_ff @(posedge clk) begin
    if (bus_hit && !phasor_step) begin
      next_start <= phasor_data;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_hit && phasor_step) begin
      next_step <= phasor_data;
    end
  end

  // step of the current pair
  logic [23:0] step;

  always_ff @(posedge clk) begin
    if (load_next) begin
      step <= next_step;
    end
  end

  // phasor loop
  logic [23:0]        phasor;
  logic signed [11:0] phasor_i;
  logic signed [11:0] phasor_q;
  logic signed [11:0] step_i;
  logic signed [11:0] step_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] rotated_i;
  logic signed [21:0] rotated_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign phasor_i = phasor[23:12];
  assign phasor_q = phasor[11:0];
  assign step_i = step[23:12];
  assign step_q = step[11:0];

  // Only bits 21:10 of each sum are kept (the rounding drops bits 9:0), so the products
  // are formed modulo 2^22.
  assign rotated_i = 22'(phasor_i) * 22'(step_i) - 22'(phasor_q) * 22'(step_q) + 22'sd512;
  assign rotated_q = 22'(phasor_i) * 22'(step_q) + 22'(phasor_q) * 22'(step_i) + 22'sd512;

  // The phasor register holds through its own clock gate when no bin comes.
  logic phasor_enable;
  logic phasor_clk;

  assign phasor_enable = bin_valid | load_next;

  srp_clock_gate u_phasor_gate (
    .clk         (clk),
    .enable      (phasor_enable),
    .test_enable (scan_en),
    .gated_clk   (phasor_clk)
  );

  always_ff @(posedge phasor_clk) begin
    if (load_next) begin
      phasor <= next_start;
    end else begin
      phasor <= {rotated_i[21:10], rotated_q[21:10]};
    end
  end

  // accumulate copies
  // The sum path works on its own copies of the bin and the phasor, so the loop register
  // and the broadcast each drive one flop here instead of a second multiplier.
  logic [15:0] bin_copy;
  logic [23:0] phasor_copy;
  logic        copy_valid;
  logic        copy_first;
  logic        copy_last;

  always_ff @(posedge clk) begin
    bin_copy <= bin_data;
    phasor_copy <= phasor;
  end

  // real part of bin times phasor
  logic signed [7:0]  bin_i;
  logic signed [7:0]  bin_q;
  logic signed [11:0] copy_i;
  logic signed [11:0] copy_q;
  logic signed [20:0] term;
  logic               term_valid;
  logic               term_first;
  logic               term_last;

  assign bin_i = bin_copy[15:8];
  assign bin_q = bin_copy[7:0];
  assign copy_i = phasor_copy[23:12];
  assign copy_q = phasor_copy[11:0];

  always_ff @(posedge clk) begin
    term <= 21'(bin_i) * 21'(copy_i) - 21'(bin_q) * 21'(copy_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy_first <= 1'b0;
      copy_last <= 1'b0;
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      copy_valid <= bin_valid;
      copy_first <= bin_valid & batch_first;
      copy_last <= bin_valid & batch_last;
      term_valid <= copy_valid;
      term_first <= copy_first;
      term_last <= copy_last;
    end
  end

  // accumulate
  logic [31:0] sum;
  logic [31:0] sum_next;

  assign sum_next = (term_first ? 32'd0 : sum) + 32'(term);

  always_ff @(posedge clk) begin
    if (term_valid) begin
      sum <= sum_next;
    end
  end

  always_ff @(posedge clk) begin
    if (term_last) begin
      power <= sum_next;
    end
  end

endmodule
