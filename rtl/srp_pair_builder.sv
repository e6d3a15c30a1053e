// The pair builder reads a full phase bank, one phase per cycle, in groups of two bins
// (eight microphones each). While the next group is read, the previous one is turned into
// the 28 pair phasors of both bins. Every cycle four phasors are formed, one for each of the
// pairs q, q + 7, q + 14 and q + 21, so that each pair bank word is written in one cycle.

module srp_pair_builder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         build_start,
  input  logic         build_buffer,
  output logic         build_done,

  output logic         phase_rd_en,
  output logic         phase_rd_buffer,
  output logic [9:0]   phase_rd_addr,
  input  logic [7:0]   phase_rd_data,
  output logic [1:0]   buffer_release,

  output logic [3:0]   pair_wr_en,
  output logic [8:0]   pair_wr_addr,
  output logic [127:0] pair_wr_data
);

  // pair (i, j) of pair number p, in the order (0,1), (0,2), ..., (6,7)
  function automatic logic [5:0] pair_mics(input logic [4:0] pair);
    logic [4:0] number;
    pair_mics = 6'd0;
    number = 5'd0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        if (number == pair) begin
          pair_mics = {3'(i), 3'(j)};
        end
        number = number + 5'd1;
      end
    end
  endfunction

  // round(127 * sin(2 pi k / 256)) for k = 0 to 64
  function automatic logic [6:0] quarter_sine(input logic [6:0] k);
    case (k)
      7'd0: quarter_sine = 7'd0;
      7'd1: quarter_sine = 7'd3;
      7'd2: quarter_sine = 7'd6;
      7'd3: quarter_sine = 7'd9;
      7'd4: quarter_sine = 7'd12;
      7'd5: quarter_sine = 7'd16;
      7'd6: quarter_sine = 7'd19;
      7'd7: quarter_sine = 7'd22;
      7'd8: quarter_sine = 7'd25;
      7'd9: quarter_sine = 7'd28;
      7'd10: quarter_sine = 7'd31;
      7'd11: quarter_sine = 7'd34;
      7'd12: quarter_sine = 7'd37;
      7'd13: quarter_sine = 7'd40;
      7'd14: quarter_sine = 7'd43;
      7'd15: quarter_sine = 7'd46;
      7'd16: quarter_sine = 7'd49;
      7'd17: quarter_sine = 7'd51;
      7'd18: quarter_sine = 7'd54;
      7'd19: quarter_sine = 7'd57;
      7'd20: quarter_sine = 7'd60;
      7'd21: quarter_sine = 7'd63;
      7'd22: quarter_sine = 7'd65;
      7'd23: quarter_sine = 7'd68;
      7'd24: quarter_sine = 7'd71;
      7'd25: quarter_sine = 7'd73;
      7'd26: quarter_sine = 7'd76;
      7'd27: quarter_sine = 7'd78;
      7'd28: quarter_sine = 7'd81;
      7'd29: quarter_sine = 7'd83;
      7'd30: quarter_sine = 7'd85;
      7'd31: quarter_sine = 7'd88;
      7'd32: quarter_sine = 7'd90;
      7'd33: quarter_sine = 7'd92;
      7'd34: quarter_sine = 7'd94;
      7'd35: quarter_sine = 7'd96;
      7'd36: quarter_sine = 7'd98;
      7'd37: quarter_sine = 7'd100;
      7'd38: quarter_sine = 7'd102;
      7'd39: quarter_sine = 7'd104;
      7'd40: quarter_sine = 7'd106;
      7'd41: quarter_sine = 7'd107;
      7'd42: quarter_sine = 7'd109;
      7'd43: quarter_sine = 7'd111;
      7'd44: quarter_sine = 7'd112;
      7'd45: quarter_sine = 7'd113;
      7'd46: quarter_sine = 7'd115;
      7'd47: quarter_sine = 7'd116;
      7'd48: quarter_sine = 7'd117;
      7'd49: quarter_sine = 7'd118;
      7'd50: quarter_sine = 7'd120;
      7'd51: quarter_sine = 7'd121;
      7'd52: quarter_sine = 7'd122;
      7'd53: quarter_sine = 7'd122;
      7'd54: quarter_sine = 7'd123;
      7'd55: quarter_sine = 7'd124;
      7'd56: quarter_sine = 7'd125;
      7'd57: quarter_sine = 7'd125;
      7'd58: quarter_sine = 7'd126;
      7'd59: quarter_sine = 7'd126;
      7'd60: quarter_sine = 7'd126;
      7'd61: quarter_sine = 7'd127;
      7'd62: quarter_sine = 7'd127;
      7'd63: quarter_sine = 7'd127;
      default: quarter_sine = 7'd127;
    endcase
  endfunction

  // read sequence
  // Read r fetches microphone r[2:0] of bin 2 * r[9:4] + r[3], so one group of 16 reads
  // covers both bins of one pair bank word.
  logic        busy;
  logic [9:0]  read_count;

  assign phase_rd_addr = {read_count[2:0], read_count[9:4], read_count[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase_rd_en <= 1'b0;
      phase_rd_buffer <= 1'b0;
      read_count <= 10'd0;
    end else begin
      if (build_start && !busy) begin
        busy <= 1'b1;
        phase_rd_en <= 1'b1;
        phase_rd_buffer <= build_buffer;
        read_count <= 10'd0;
      end else if (phase_rd_en) begin
        read_count <= read_count + 10'd1;
        phase_rd_en <= read_count != 10'd1023;
      end

      if (build_done) begin
        busy <= 1'b0;
      end
    end
  end

  // returned phases
  logic [1:0] return_valid;
  logic [3:0] return_slot [2];
  logic       return_group_end;
  logic [5:0] group_count;
  logic       last_return;

  assign return_group_end = return_valid[1] & (return_slot[1] == 4'd15);
  assign last_return = return_group_end & (group_count == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 2'b00;
      group_count <= 6'd0;
      buffer_release <= 2'b00;
    end else begin
      return_valid <= {return_valid[0], phase_rd_en};
      if (build_start && !busy) begin
        group_count <= 6'd0;
      end else if (return_group_end) begin
        group_count <= group_count + 6'd1;
      end
      buffer_release <= {last_return & phase_rd_buffer, last_return & ~phase_rd_buffer};
    end
  end

  always_ff @(posedge clk) begin
    return_slot[0] <= read_count[3:0];
    return_slot[1] <= return_slot[0];
  end

  // group registers
  // Returns come in slot order without gaps, so the load set is a shift register. The
  // last phase of a group goes straight into the work set. Slot s holds microphone s[2:0]
  // of the bin with parity s[3].
  logic [7:0] load_set [15];
  logic [7:0] work_set [16];
  logic [5:0] work_group;

  always_ff @(posedge clk) begin
    load_set[14] <= phase_rd_data;
    for (int s = 0; s < 14; s++) begin
      load_set[s] <= load_set[s + 1];
    end

    if (return_group_end) begin
      for (int s = 0; s < 15; s++) begin
        work_set[s] <= load_set[s];
      end
      work_set[15] <= phase_rd_data;
      work_group <= group_count;
    end
  end

  // conversion steps
  // Step {q, parity} forms the phasors of pairs q + 7b for one bin of the group.
  logic       converting;
  logic [3:0] convert_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      converting <= 1'b0;
      convert_step <= 4'd0;
    end else if (return_group_end) begin
      converting <= 1'b1;
      convert_step <= 4'd0;
    end else if (converting) begin
      converting <= convert_step != 4'd13;
      convert_step <= convert_step + 4'd1;
    end
  end

  // phase differences
  logic [2:0] convert_pair;
  logic       convert_parity;
  logic       difference_valid;
  logic       difference_parity;
  logic [2:0] difference_pair;
  logic [7:0] difference [4];

  assign convert_pair = convert_step[3:1];
  assign convert_parity = convert_step[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= converting;
    end
  end

  always_ff @(posedge clk) begin
    difference_parity <= convert_parity;
    difference_pair <= convert_pair;
  end

  for (genvar b = 0; b < 4; b++) begin : g_difference
    logic [5:0] mics;
    logic [7:0] phase_first;
    logic [7:0] phase_second;

    assign mics = pair_mics(5'(7 * b) + 5'(convert_pair));
    assign phase_first = work_set[{convert_parity, mics[5:3]}];
    assign phase_second = work_set[{convert_parity, mics[2:0]}];

    always_ff @(posedge clk) begin
      difference[b] <= phase_first - phase_second;
    end
  end

  // phasors
  // The phasor registers load every cycle and keep the previous bin one cycle longer.
  // The even step comes right before the odd step, so in the cycle after the odd step both
  // halves of every word are present for the write.
  logic [15:0] phasor          [4];
  logic [15:0] phasor_previous [4];
  logic        write_pending;

  for (genvar b = 0; b < 4; b++) begin : g_phasor
    logic [1:0] quadrant;
    logic [5:0] rest;
    logic [6:0] near;
    logic [6:0] far;
    logic [6:0] in_phase_magnitude;
    logic [6:0] quadrature_magnitude;
    logic [7:0] in_phase;
    logic [7:0] quadrature;

    assign quadrant = difference[b][7:6];
    assign rest = difference[b][5:0];
    assign near = quarter_sine({1'b0, rest});
    assign far = quarter_sine(7'd64 - {1'b0, rest});
    assign in_phase_magnitude = quadrant[0] ? near : far;
    assign quadrature_magnitude = quadrant[0] ? far : near;
    assign in_phase = (quadrant[1] ^ quadrant[0]) ? -{1'b0, in_phase_magnitude} : {1'b0, in_phase_magnitude};
    assign quadrature = quadrant[1] ? -{1'b0, quadrature_magnitude} : {1'b0, quadrature_magnitude};

    always_ff @(posedge clk) begin
      phasor[b] <= {in_phase, quadrature};
      phasor_previous[b] <= phasor[b];
    end

    assign pair_wr_data[32 * b +: 32] = {phasor[b], phasor_previous[b]};
  end

  // pair bank writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      pair_wr_addr <= 9'd0;
      build_done <= 1'b0;
    end else begin
      write_pending <= difference_valid & difference_parity;
      if (difference_valid && difference_parity) begin
        pair_wr_addr <= {difference_pair, work_group};
      end
      build_done <= write_pending & (pair_wr_addr == 9'd447);
    end
  end

  assign pair_wr_en = {4{write_pending}};

endmodule
