// The correlator runs a frame's coarse pass and then its fine pass over the pair banks. A pass
// is a run of batches of LANES directions, and for every batch we read the 28 x 128 pair-bins
// in order and broadcast one per cycle to all lanes. The broadcast stops only at a pair
// boundary whose next phasors have not all arrived from the delay unit. After each batch the
// valid lanes' powers go to the peak search, one per cycle.

module srp_correlator #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_grid,
  input  logic         frame_start,
  input  logic         build_done,
  input  logic         peaks_valid,
  output logic         corr_busy,

  input  logic [3:0]   pair_wr_en,
  input  logic [8:0]   pair_wr_addr,
  input  logic [127:0] pair_wr_data,

  output logic         pass_start,
  output logic         pass_fine,
  output logic         next_free,

  input  logic         phasor_valid,
  input  logic [2:0]   phasor_lane,
  input  logic         phasor_step,
  input  logic [23:0]  phasor_data,

  output logic         result_valid,
  output logic         result_fine,
  output logic [8:0]   result_index,
  output logic [31:0]  result_power,
  output logic         coarse_done
);

  localparam logic [9:0] LANE_COUNT = 10'(LANES);
  localparam logic [3:0] PHASOR_WORDS = 4'(2 * LANES);

  typedef enum logic [2:0] {
    IDLE,
    BUILD,
    COARSE,
    SCAN,
    FINE
  } state_t;

  state_t     state;
  logic       start_coarse;
  logic       start_fine;
  logic       pass_end;
  logic [9:0] direction_count;

  assign start_coarse = build_done && (state == IDLE || state == BUILD);
  assign start_fine = peaks_valid && state == SCAN;
  assign direction_count = cfg_grid ? 10'd32 : (pass_fine ? 10'd256 : 10'd512);
  assign corr_busy = state != IDLE;

  // frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_start <= 1'b0;
      pass_fine <= 1'b0;
      coarse_done <= 1'b0;
    end else begin
      pass_start <= start_coarse | start_fine;
      coarse_done <= pass_end && state == COARSE;

      if (start_coarse) begin
        state <= COARSE;
        pass_fine <= 1'b0;
      end else if (start_fine) begin
        state <= FINE;
        pass_fine <= 1'b1;
      end else if (frame_start && state == IDLE) begin
        state <= BUILD;
      end else if (pass_end && state == COARSE) begin
        state <= SCAN;
      end else if (pass_end && state == FINE) begin
        state <= IDLE;
      end
    end
  end

  // phasor words held in the lanes
  logic [3:0] phasor_count;
  logic       next_full;
  logic       load_next;

  assign next_full = phasor_count == PHASOR_WORDS;

  // The count clears when the lanes actually load (load_next at the broadcast register),
  // not when the load is issued, so the delay unit never overwrites a word still waiting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_count <= '0;
      next_free <= 1'b0;
    end else if (pass_start || load_next) begin
      phasor_count <= '0;
      next_free <= 1'b1;
    end else if (phasor_valid) begin
      phasor_count <= phasor_count + 4'd1;
      next_free <= 1'b0;
    end
  end

  // issue position
  logic       issue_active;
  logic       load_pending;
  logic [9:0] issue_base;
  logic [1:0] issue_bank;
  logic [2:0] issue_slot;
  logic [6:0] issue_bin;
  logic       issue_last_bin;
  logic       issue_last_pair;
  logic       issue_last_batch;
  logic       beat_bin;
  logic       beat_load;

  assign issue_last_bin = issue_bin == 7'd127;
  assign issue_last_pair = issue_bank == 2'd3 && issue_slot == 3'd6;
  assign issue_last_batch = issue_base + LANE_COUNT >= direction_count;
  assign beat_bin = issue_active && !load_pending;
  assign beat_load = issue_active && next_full
                     && (load_pending
                         || (issue_last_bin && !(issue_last_pair && issue_last_batch)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      load_pending <= 1'b0;
      issue_base <= '0;
      issue_bank <= '0;
      issue_slot <= '0;
      issue_bin <= '0;
    end else if (pass_start) begin
      issue_active <= 1'b1;
      load_pending <= 1'b1;
      issue_base <= '0;
      issue_bank <= '0;
      issue_slot <= '0;
      issue_bin <= '0;
    end else if (beat_bin) begin
      issue_bin <= issue_bin + 7'd1;
      if (issue_last_bin) begin
        if (issue_slot == 3'd6) begin
          issue_slot <= '0;
          issue_bank <= issue_bank + 2'd1;
        end else begin
          issue_slot <= issue_slot + 3'd1;
        end

        if (issue_last_pair) begin
          issue_base <= issue_base + LANE_COUNT;
        end

        if (issue_last_pair && issue_last_batch) begin
          issue_active <= 1'b0;
        end else if (!next_full) begin
          load_pending <= 1'b1;
        end
      end
    end else if (beat_load) begin
      load_pending <= 1'b0;
    end
  end

  // pair banks
  logic        write_open;
  logic        read_issue;
  logic [8:0]  bank_addr;
  logic [31:0] bank_rdata [4];

  assign write_open = state == IDLE || state == BUILD;
  assign read_issue = beat_bin && !issue_bin[0];
  assign bank_addr = issue_active ? {issue_slot, issue_bin[6:1]} : pair_wr_addr;

  srp_sram_512x32 u_pair_bank0 (
    .clk   (clk),
    .en    ((read_issue && issue_bank == 2'd0) || (write_open && pair_wr_en[0])),
    .we    (write_open && pair_wr_en[0]),
    .addr  (bank_addr),
    .wdata (pair_wr_data[31:0]),
    .rdata (bank_rdata[0])
  );

  srp_sram_512x32 u_pair_bank1 (
    .clk   (clk),
    .en    ((read_issue && issue_bank == 2'd1) || (write_open && pair_wr_en[1])),
    .we    (write_open && pair_wr_en[1]),
    .addr  (bank_addr),
    .wdata (pair_wr_data[63:32]),
    .rdata (bank_rdata[1])
  );

  srp_sram_512x32 u_pair_bank2 (
    .clk   (clk),
    .en    ((read_issue && issue_bank == 2'd2) || (write_open && pair_wr_en[2])),
    .we    (write_open && pair_wr_en[2]),
    .addr  (bank_addr),
    .wdata (pair_wr_data[95:64]),
    .rdata (bank_rdata[2])
  );

  srp_sram_512x32 u_pair_bank3 (
    .clk   (clk),
    .en    ((read_issue && issue_bank == 2'd3) || (write_open && pair_wr_en[3])),
    .we    (write_open && pair_wr_en[3]),
    .addr  (bank_addr),
    .wdata (pair_wr_data[127:96]),
    .rdata (bank_rdata[3])
  );

  // beat pipeline alongside the bank read
  logic       read_bin [2];
  logic       read_load [2];
  logic       read_first [2];
  logic       read_last [2];
  logic       read_half [2];
  logic [1:0] read_bank [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin[0] <= 1'b0;
      read_bin[1] <= 1'b0;
      read_load[0] <= 1'b0;
      read_load[1] <= 1'b0;
    end else begin
      read_bin[0] <= beat_bin;
      read_bin[1] <= read_bin[0];
      read_load[0] <= beat_load;
      read_load[1] <= read_load[0];
    end
  end

  always_ff @(posedge clk) begin
    read_first[0] <= issue_bank == 2'd0 && issue_slot == 3'd0 && issue_bin == 7'd0;
    read_first[1] <= read_first[0];
    read_last[0] <= issue_last_pair && issue_last_bin;
    read_last[1] <= read_last[0];
    read_half[0] <= issue_bin[0];
    read_half[1] <= read_half[0];
    read_bank[0] <= issue_bank;
    read_bank[1] <= read_bank[0];
  end

  // broadcast register
  logic        bin_valid;
  logic [15:0] bin_data;
  logic        batch_first;
  logic        batch_last;
  logic [31:0] read_word;

  assign read_word = bank_rdata[read_bank[1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      load_next <= 1'b0;
      batch_first <= 1'b0;
      batch_last <= 1'b0;
    end else begin
      bin_valid <= read_bin[1];
      load_next <= read_load[1];
      batch_first <= read_bin[1] & read_first[1];
      batch_last <= read_bin[1] & read_last[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_bin[1]) begin
      bin_data <= read_half[1] ? read_word[31:16] : read_word[15:0];
    end
  end

  // lanes
  logic [31:0] lane_power [LANES];

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    srp_lane #(
      .INDEX (l)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .phasor_valid (phasor_valid),
      .phasor_lane  (phasor_lane),
      .phasor_step  (phasor_step),
      .phasor_data  (phasor_data),
      .bin_ahead    (read_bin[1]),
      .load_ahead   (read_load[1]),
      .bin_valid    (bin_valid),
      .bin_data     (bin_data),
      .batch_first  (batch_first),
      .batch_last   (batch_last),
      .load_next    (load_next),
      .power        (lane_power[l])
    );
  end

  // result readout
  // The last bin's term reaches the lane sums three cycles after the broadcast.
  logic        sum_settling [3];
  logic        reading;
  logic [2:0]  read_lane;
  logic [9:0]  result_base;
  logic [9:0]  read_direction;
  logic [31:0] selected_power;

  assign read_direction = result_base + 10'(read_lane);

  always_comb begin
    selected_power = lane_power[0];
    for (int l = 1; l < LANES; l++) begin
      if (read_lane == 3'(l)) begin
        selected_power = lane_power[l];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_settling[0] <= 1'b0;
      sum_settling[1] <= 1'b0;
      sum_settling[2] <= 1'b0;
      reading <= 1'b0;
      read_lane <= '0;
      result_base <= '0;
      result_valid <= 1'b0;
      result_fine <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      sum_settling[0] <= bin_valid & batch_last;
      sum_settling[1] <= sum_settling[0];
      sum_settling[2] <= sum_settling[1];
      result_valid <= reading;
      result_fine <= pass_fine;
      pass_end <= 1'b0;

      if (pass_start) begin
        result_base <= '0;
      end

      if (sum_settling[2]) begin
        reading <= 1'b1;
        read_lane <= '0;
      end else if (reading) begin
        if (read_lane == 3'(LANES - 1) || read_direction + 10'd1 == direction_count) begin
          reading <= 1'b0;
          result_base <= result_base + LANE_COUNT;
          pass_end <= result_base + LANE_COUNT >= direction_count;
        end else begin
          read_lane <= read_lane + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      result_index <= read_direction[8:0];
      result_power <= selected_power;
    end
  end

endmodule
