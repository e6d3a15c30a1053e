// A lane scores one direction per batch: every broadcast pair-bin is multiplied by the lane's
// steering phasor, the real part is added to the batch sum, and the phasor steps on by one
// complex multiply with the pair's step phasor. We Booth-recode the step into registers once
// per pair and sum both products and the rounding constant of each phasor part in one
// carry-save tree, so the loop holds no select. A reload clears the digits and puts the start
// phasor in the tree's constant row, and the phasor register holds through its clock gate.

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

  input  logic        bin_ahead,
  input  logic        load_ahead,
  input  logic        bin_valid,
  input  logic [15:0] bin_data,
  input  logic        batch_first,
  input  logic        batch_last,
  input  logic        load_next,

  output logic [31:0] power
);

  // Radix-4 Booth digit j of a value is bits 2j+1, 2j and 2j-1 read as -2 b2 + b1 + b0. A zero
  // digit has neither sign flag set, so a cleared digit gives an empty row.
  typedef struct packed {
    logic [5:0] one;
    logic [5:0] two;
    logic [5:0] negative;
    logic [5:0] positive;
  } digits_t;

  function automatic digits_t booth_digits(input logic [11:0] value);
    logic [12:0] bits;
    digits_t     digits;

    bits = {value, 1'b0};
    for (int j = 0; j < 6; j++) begin
      digits.one[j] = bits[2*j+1] ^ bits[2*j];
      digits.two[j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j])
                      | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      digits.negative[j] = bits[2*j+2] & ~(bits[2*j+1] & bits[2*j]);
      digits.positive[j] = ~bits[2*j+2] & (bits[2*j+1] | bits[2*j]);
    end
    return digits;
  endfunction

  // Row j of a product is digit j times the multiplicand, one less when the digit is negative,
  // with its sign bit inverted. The missing one goes into the free bit 2j of row j + 1, and the
  // inverted sign bits are corrected by a constant.
  function automatic logic [21:0] product_row(input logic [11:0] multiplicand, input int j,
                                              input logic one, input logic two,
                                              input logic negative,
                                              input logic lower_negative);
    logic [12:0] chosen;
    logic [21:0] row;

    chosen = ({13{one}} & {multiplicand[11], multiplicand}) | ({13{two}} & {multiplicand, 1'b0});
    chosen = chosen ^ {13{negative}};
    row = 22'({~chosen[12], chosen[11:0]}) << (2 * j);
    if (j > 0) begin
      row[2*j-2] = lower_negative;
    end
    return row;
  endfunction

  function automatic logic [43:0] carry_save(input logic [21:0] x, input logic [21:0] y,
                                             input logic [21:0] z);
    logic [20:0] majority;

    majority = (x[20:0] & y[20:0]) | (x[20:0] & z[20:0]) | (y[20:0] & z[20:0]);
    return {x ^ y ^ z, majority, 1'b0};
  endfunction

  // One phasor part, a x + b y + constant, in 22 bits. Row 5 loses its sign bit above bit 21,
  // which is harmless because only bits 21:10 are kept.
  function automatic logic [21:0] phasor_part(
      input logic [11:0] a, input logic [5:0] a_one, input logic [5:0] a_two,
      input logic [5:0] a_negative,
      input logic [11:0] b, input logic [5:0] b_one, input logic [5:0] b_two,
      input logic [5:0] b_negative,
      input logic [11:0] constant);
    logic [12:0][21:0] rows;
    logic [8:0][21:0]  first;
    logic [5:0][21:0]  second;
    logic [3:0][21:0]  third;
    logic [2:0][21:0]  fourth;
    logic [1:0][21:0]  fifth;

    for (int j = 0; j < 6; j++) begin
      rows[2*j] = product_row(a, j, a_one[j], a_two[j], a_negative[j],
                              j > 0 ? a_negative[(j+5)%6] : 1'b0);
      rows[2*j+1] = product_row(b, j, b_one[j], b_two[j], b_negative[j],
                                j > 0 ? b_negative[(j+5)%6] : 1'b0);
    end
    rows[12] = {constant, 10'b10_0000_0000};

    // 13 rows in five levels
    first[1:0] = carry_save(rows[0], rows[1], rows[2]);
    first[3:2] = carry_save(rows[3], rows[4], rows[5]);
    first[5:4] = carry_save(rows[6], rows[7], rows[8]);
    first[7:6] = carry_save(rows[9], rows[10], rows[11]);
    first[8] = rows[12];

    second[1:0] = carry_save(first[0], first[1], first[2]);
    second[3:2] = carry_save(first[3], first[4], first[5]);
    second[5:4] = carry_save(first[6], first[7], first[8]);

    third[1:0] = carry_save(second[0], second[1], second[2]);
    third[3:2] = carry_save(second[3], second[4], second[5]);

    fourth[1:0] = carry_save(third[0], third[1], third[2]);
    fourth[2] = third[3];

    fifth = carry_save(fourth[0], fourth[1], fourth[2]);

    return fifth[1] + fifth[0];
  endfunction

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

  // step digits and constant rows
  // The inverted sign bits of rows 0 to 4 of both products add 2^13 + 2^15 + ... + 2^21,
  // which the constant row takes off as 12'h558 in bits 21:10. Bit 9 is the rounding.
  localparam logic [11:0] SIGN_CORRECTION = 12'h558;

  // The positive flags of the I step are not needed, because -c never occurs.
  /* verilator lint_off UNUSEDSIGNAL */
  digits_t     next_i_digits;
  /* verilator lint_on UNUSEDSIGNAL */
  digits_t     next_q_digits;
  logic [5:0]  step_i_one;
  logic [5:0]  step_i_two;
  logic [5:0]  step_i_negative;
  logic [5:0]  step_q_one;
  logic [5:0]  step_q_two;
  logic [5:0]  step_q_negative;
  logic [5:0]  step_q_positive;
  logic [11:0] constant_i;
  logic [11:0] constant_q;

  assign next_i_digits = booth_digits(next_step[23:12]);
  assign next_q_digits = booth_digits(next_step[11:0]);

  // The digits clear in the cycle before a load, so that in the load cycle the tree passes its
  // constant row alone, which then holds the start phasor. The start word cannot change in
  // that cycle, because the delay unit sends nothing between a full set of words and the load.
  always_ff @(posedge clk) begin
    if (load_ahead) begin
      step_i_one <= '0;
      step_i_two <= '0;
      step_i_negative <= '0;
      step_q_one <= '0;
      step_q_two <= '0;
      step_q_negative <= '0;
      step_q_positive <= '0;
      constant_i <= next_start[23:12] + SIGN_CORRECTION;
      constant_q <= next_start[11:0] + SIGN_CORRECTION;
    end else if (load_next) begin
      step_i_one <= next_i_digits.one;
      step_i_two <= next_i_digits.two;
      step_i_negative <= next_i_digits.negative;
      step_q_one <= next_q_digits.one;
      step_q_two <= next_q_digits.two;
      step_q_negative <= next_q_digits.negative;
      step_q_positive <= next_q_digits.positive;
      constant_i <= SIGN_CORRECTION + 12'(next_i_digits.negative[5])
                    + 12'(next_q_digits.positive[5]);
      constant_q <= SIGN_CORRECTION + 12'(next_q_digits.negative[5])
                    + 12'(next_i_digits.negative[5]);
    end
  end

  // phasor loop
  // The I part a c - b d takes b times the digits of -d, which are those of d with the
  // positive flags as signs.
  logic [23:0] phasor;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] rotated_i;
  logic [21:0] rotated_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rotated_i = phasor_part(phasor[23:12], step_i_one, step_i_two, step_i_negative,
                                 phasor[11:0], step_q_one, step_q_two, step_q_positive,
                                 constant_i);
  assign rotated_q = phasor_part(phasor[23:12], step_q_one, step_q_two, step_q_negative,
                                 phasor[11:0], step_i_one, step_i_two, step_i_negative,
                                 constant_q);

  // hold by clock gate
  logic phasor_enable;
  logic phasor_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_enable <= 1'b0;
    end else begin
      phasor_enable <= bin_ahead | load_ahead;
    end
  end

  srp_clock_gate u_phasor_gate (
    .clk         (clk),
    .enable      (phasor_enable),
    .test_enable (scan_en),
    .gated_clk   (phasor_clk)
  );

  always_ff @(posedge phasor_clk) begin
    phasor <= {rotated_i[21:10], rotated_q[21:10]};
  end

  // accumulate copies
  // The sum path works on its own copy of the phasor, so the loop register drives one flop
  // here. The bin is recoded on its way in, into four digits of b_I and four of -b_Q.
  logic [23:0] phasor_copy;
  logic [3:0]  bin_i_one;
  logic [3:0]  bin_i_two;
  logic [3:0]  bin_i_negative;
  logic [3:0]  bin_q_one;
  logic [3:0]  bin_q_two;
  logic [3:0]  bin_q_positive;
  logic [1:0]  bin_top_negative;
  logic        copy_valid;
  logic        copy_first;
  logic        copy_last;
  /* verilator lint_off UNUSEDSIGNAL */
  digits_t     bin_i_digits;
  digits_t     bin_q_digits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign bin_i_digits = booth_digits(12'(signed'(bin_data[15:8])));
  assign bin_q_digits = booth_digits(12'(signed'(bin_data[7:0])));

  always_ff @(posedge clk) begin
    phasor_copy <= phasor;
    bin_i_one <= bin_i_digits.one[3:0];
    bin_i_two <= bin_i_digits.two[3:0];
    bin_i_negative <= bin_i_digits.negative[3:0];
    bin_q_one <= bin_q_digits.one[3:0];
    bin_q_two <= bin_q_digits.two[3:0];
    bin_q_positive <= bin_q_digits.positive[3:0];
    bin_top_negative <= 2'(bin_i_digits.negative[3]) + 2'(bin_q_digits.positive[3]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy_first <= 1'b0;
      copy_last <= 1'b0;
    end else begin
      copy_valid <= bin_valid;
      copy_first <= bin_valid & batch_first;
      copy_last <= bin_valid & batch_last;
    end
  end

  // real part of bin times phasor
  // The inverted sign bits of rows 0 to 3 are taken off as 22'h356000, and the flags of
  // digit 3 enter at bit 6.
  localparam logic [21:0] TERM_CORRECTION = 22'h356000;

  logic [8:0][21:0] term_rows;
  logic [5:0][21:0] term_first_level;
  logic [3:0][21:0] term_second_level;
  logic [2:0][21:0] term_third_level;
  logic [1:0][21:0] term_fourth_level;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0]      term_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [20:0]      term;
  logic             term_valid;
  logic             term_first;
  logic             term_last;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      term_rows[2*j] = product_row(phasor_copy[23:12], j, bin_i_one[j], bin_i_two[j],
                                   bin_i_negative[j],
                                   j > 0 ? bin_i_negative[(j+3)%4] : 1'b0);
      term_rows[2*j+1] = product_row(phasor_copy[11:0], j, bin_q_one[j], bin_q_two[j],
                                     bin_q_positive[j],
                                     j > 0 ? bin_q_positive[(j+3)%4] : 1'b0);
    end
  end

  assign term_rows[8] = TERM_CORRECTION | {14'd0, bin_top_negative, 6'd0};

  // nine rows in four levels
  assign term_first_level[1:0] = carry_save(term_rows[0], term_rows[1], term_rows[2]);
  assign term_first_level[3:2] = carry_save(term_rows[3], term_rows[4], term_rows[5]);
  assign term_first_level[5:4] = carry_save(term_rows[6], term_rows[7], term_rows[8]);
  assign term_second_level[1:0] = carry_save(term_first_level[0], term_first_level[1],
                                             term_first_level[2]);
  assign term_second_level[3:2] = carry_save(term_first_level[3], term_first_level[4],
                                             term_first_level[5]);
  assign term_third_level[1:0] = carry_save(term_second_level[0], term_second_level[1],
                                            term_second_level[2]);
  assign term_third_level[2] = term_second_level[3];
  assign term_fourth_level = carry_save(term_third_level[0], term_third_level[1],
                                        term_third_level[2]);
  assign term_sum = term_fourth_level[1] + term_fourth_level[0];

  always_ff @(posedge clk) begin
    term <= term_sum[20:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= copy_valid;
      term_first <= copy_first;
      term_last <= copy_last;
    end
  end

  // accumulate
  logic [31:0] sum;
  logic [31:0] sum_next;

  assign sum_next = (term_first ? 32'd0 : sum) + 32'(signed'(term));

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

  // start word held from the early load strobe to the load
  // The assertion samples the reset synchronously in disable iff, which Verilator reports as a
  // reset used both ways. It never reaches the netlist.
  /* verilator lint_off SYNCASYNCNET */
  start_held_for_load: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(load_ahead && bus_hit && !phasor_step)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
