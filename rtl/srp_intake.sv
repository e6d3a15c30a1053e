// The intake checks the order of the spectrum words and turns each accepted word into an
// 8-bit phase with a vectoring CORDIC, one iteration per pipeline stage. The phase of word k
// goes to address k of the phase bank being filled, and the two banks are filled in turn.
// A bank is marked full when the last phase of a complete frame is written, and stays full
// until the pair builder has read it and releases it.

module srp_intake (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spec_valid,
  output logic        spec_ready,
  input  logic [31:0] spec_data,
  input  logic [2:0]  spec_mic,
  input  logic [7:0]  spec_bin,
  input  logic        spec_last,

  input  logic        phase_rd_en,
  input  logic        phase_rd_buffer,
  input  logic [9:0]  phase_rd_addr,
  output logic [7:0]  phase_rd_data,
  input  logic [1:0]  buffer_release,

  output logic [1:0]  buffer_full,
  output logic [15:0] drop_count
);

  localparam int ITERATIONS = 14;

  function automatic logic [15:0] angle(input int iteration);
    case (iteration)
      0: angle = 16'd8192;
      1: angle = 16'd4836;
      2: angle = 16'd2555;
      3: angle = 16'd1297;
      4: angle = 16'd651;
      5: angle = 16'd326;
      6: angle = 16'd163;
      7: angle = 16'd81;
      8: angle = 16'd41;
      9: angle = 16'd20;
      10: angle = 16'd10;
      11: angle = 16'd5;
      12: angle = 16'd3;
      default: angle = 16'd1;
    endcase
  endfunction

  // word order check
  logic [9:0] expected_index;
  logic [7:0] expected_bin;
  logic       in_frame;
  logic       hunting;
  logic       accept_buffer;

  logic accept;
  logic word_matches;
  logic word_is_first;
  logic expected_final;
  logic frame_complete;
  logic word_taken;
  logic drop;

  assign accept = spec_valid & spec_ready;
  assign expected_final = &expected_index;
  assign word_matches = (spec_mic == expected_index[9:7])
                      & (spec_bin == expected_bin)
                      & (spec_last == expected_final);
  assign word_is_first = (spec_mic == 3'd0) & (spec_bin == 8'd4) & ~spec_last;
  assign frame_complete = accept & word_matches & expected_final;
  assign word_taken = accept & (word_matches | word_is_first);
  assign drop = accept & ~word_matches & (in_frame | ~hunting);

  logic [9:0] index_advanced;
  logic [7:0] bin_advanced;

  assign index_advanced = expected_index + 10'd1;
  assign bin_advanced = (expected_index[6:0] == 7'd127) ? 8'd4 : expected_bin + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_index <= 10'd0;
      expected_bin <= 8'd4;
      in_frame <= 1'b0;
      hunting <= 1'b0;
      accept_buffer <= 1'b0;
    end else if (accept) begin
      if (word_matches) begin
        expected_index <= index_advanced;
        expected_bin <= bin_advanced;
        in_frame <= ~expected_final;
        hunting <= 1'b0;
        accept_buffer <= accept_buffer ^ expected_final;
      end else if (word_is_first) begin
        expected_index <= 10'd1;
        expected_bin <= 8'd5;
        in_frame <= 1'b1;
        hunting <= 1'b0;
      end else begin
        expected_index <= 10'd0;
        expected_bin <= 8'd4;
        in_frame <= 1'b0;
        hunting <= 1'b1;
      end
    end
  end

  // drop counter
  logic drop_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
      drop_count <= 16'd0;
    end else begin
      drop_seen <= drop;
      if (drop_seen && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // port register
  logic               port_valid;
  logic               port_first;
  logic               port_last;
  logic signed [15:0] port_i;
  logic signed [15:0] port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= word_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken) begin
      port_first <= ~in_frame | ~word_matches;
      port_last <= word_matches & expected_final;
      port_i <= spec_data[31:16];
      port_q <= spec_data[15:0];
    end
  end

  // CORDIC
  // Stage s holds the vector after s iterations. The last iteration needs only the sign
  // of y, and the one before it only y, so x and y stop early.
  logic               stage_valid [ITERATIONS + 1];
  logic               stage_first [ITERATIONS + 1];
  logic               stage_last  [ITERATIONS + 1];
  logic signed [17:0] cordic_x    [ITERATIONS - 1];
  logic signed [17:0] cordic_y    [ITERATIONS - 1];
  logic [15:0]        cordic_z    [ITERATIONS + 1];
  logic               final_y_negative;

  // rotation into the right half-plane
  // The phase rounding adds 128 to z at the end, so we start z at 128 instead.
  logic signed [17:0] port_i_wide;
  logic signed [17:0] port_q_wide;

  assign port_i_wide = 18'(port_i);
  assign port_q_wide = 18'(port_q);

  always_ff @(posedge clk) begin
    if (port_i[15]) begin
      cordic_x[0] <= -port_i_wide;
      cordic_y[0] <= -port_q_wide;
      cordic_z[0] <= 16'd32896;
    end else begin
      cordic_x[0] <= port_i_wide;
      cordic_y[0] <= port_q_wide;
      cordic_z[0] <= 16'd128;
    end
  end

  // iterations
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic y_negative;

    if (i < ITERATIONS - 1) begin : g_vector
      assign y_negative = cordic_y[i][17];
    end else begin : g_sign
      assign y_negative = final_y_negative;
    end

    always_ff @(posedge clk) begin
      if (y_negative) begin
        cordic_z[i + 1] <= cordic_z[i] - angle(i);
      end else begin
        cordic_z[i + 1] <= cordic_z[i] + angle(i);
      end
    end

    if (i < ITERATIONS - 2) begin : g_x
      always_ff @(posedge clk) begin
        if (y_negative) begin
          cordic_x[i + 1] <= cordic_x[i] - (cordic_y[i] >>> i);
        end else begin
          cordic_x[i + 1] <= cordic_x[i] + (cordic_y[i] >>> i);
        end
      end
    end

    if (i < ITERATIONS - 1) begin : g_y
      logic signed [17:0] y_next;

      assign y_next = y_negative ? cordic_y[i] + (cordic_x[i] >>> i)
                                 : cordic_y[i] - (cordic_x[i] >>> i);

      if (i < ITERATIONS - 2) begin : g_full
        always_ff @(posedge clk) begin
          cordic_y[i + 1] <= y_next;
        end
      end else begin : g_last
        always_ff @(posedge clk) begin
          final_y_negative <= y_next < 0;
        end
      end
    end
  end

  // stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= ITERATIONS; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= port_valid;
      for (int s = 1; s <= ITERATIONS; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_first[0] <= port_first;
    stage_last[0] <= port_last;
    for (int s = 1; s <= ITERATIONS; s++) begin
      stage_first[s] <= stage_first[s - 1];
      stage_last[s] <= stage_last[s - 1];
    end
  end

  // phase write
  // Only word 1023 of a complete frame carries the last tag, so phases of an abandoned
  // frame never mark a buffer full. They are overwritten by the next frame in that buffer.
  logic       write_valid;
  logic       write_last;
  logic       write_buffer;
  logic [9:0] write_next_address;
  logic [9:0] write_address;
  logic [7:0] write_phase;

  assign write_valid = stage_valid[ITERATIONS];
  assign write_last = write_valid & stage_last[ITERATIONS];
  assign write_address = stage_first[ITERATIONS] ? 10'd0 : write_next_address;
  assign write_phase = cordic_z[ITERATIONS][15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      write_next_address <= 10'd0;
    end else if (write_valid) begin
      write_buffer <= write_buffer ^ stage_last[ITERATIONS];
      write_next_address <= write_address + 10'd1;
    end
  end

  // buffer state and ready
  logic [1:0] buffer_filled;
  logic [1:0] buffer_full_next;
  logic       ready_same_buffer;
  logic       ready_other_buffer;

  assign buffer_filled = {write_last & write_buffer, write_last & ~write_buffer};
  assign buffer_full_next = (buffer_full | buffer_filled) & ~buffer_release;
  assign ready_same_buffer = ~buffer_full_next[accept_buffer];
  assign ready_other_buffer = ~buffer_full_next[~accept_buffer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
      spec_ready <= 1'b0;
    end else begin
      buffer_full <= buffer_full_next;
      spec_ready <= frame_complete ? ready_other_buffer : ready_same_buffer;
    end
  end

  // phase banks
  // A bank is written only while it is not full and read only while it is full, so a write
  // and a read never meet on one bank.
  logic [1:0] bank_write;
  logic [1:0] bank_read;
  logic [7:0] bank_rdata [2];
  logic       read_buffer_delayed;
  logic       read_buffer_returned;

  assign bank_write = {write_valid & write_buffer, write_valid & ~write_buffer};
  assign bank_read = {phase_rd_en & phase_rd_buffer, phase_rd_en & ~phase_rd_buffer};

  srp_sram_1024x8 u_phase_bank0 (
    .clk   (clk),
    .en    (bank_write[0] | bank_read[0]),
    .we    (bank_write[0]),
    .addr  (bank_write[0] ? write_address : phase_rd_addr),
    .wdata (write_phase),
    .rdata (bank_rdata[0])
  );

  srp_sram_1024x8 u_phase_bank1 (
    .clk   (clk),
    .en    (bank_write[1] | bank_read[1]),
    .we    (bank_write[1]),
    .addr  (bank_write[1] ? write_address : phase_rd_addr),
    .wdata (write_phase),
    .rdata (bank_rdata[1])
  );

  always_ff @(posedge clk) begin
    read_buffer_delayed <= phase_rd_buffer;
    read_buffer_returned <= read_buffer_delayed;
  end

  assign phase_rd_data = bank_rdata[read_buffer_returned];

endmodule
