// Talker slots. When the refined peaks arrive we walk every (peak, slot) pair in order, once
// to match peaks to slots that were active and lie on or next to the peak, and once to put
// the remaining peaks into free slots, then age the slots that found no peak. The report
// words are built from the slot registers, which hold still until the next frame's peaks.

module srp_talker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_grid,
  input  logic [12:0]  cfg_threshold,
  input  logic [3:0]   cfg_hold,
  input  logic         frame_start,
  input  logic [12:0]  frame_number,

  input  logic         refined_valid,
  output logic         refined_ready,
  input  logic [35:0]  refined_coarse,
  input  logic [23:0]  refined_offset,
  input  logic [127:0] refined_power,
  input  logic [3:0]   refined_fill,

  output logic         report_valid,
  input  logic         report_ready,
  output logic [159:0] report_words,
  output logic         talker_free
);

  typedef enum logic [2:0] {
    TALK_IDLE,
    TALK_MATCH,
    TALK_NEW,
    TALK_MISS,
    TALK_REPORT
  } talk_state_t;

  talk_state_t state;
  logic [1:0]  peak;
  logic [1:0]  slot;

  // slot registers
  logic        slot_active [4];
  logic [8:0]  slot_coarse [4];
  logic [5:0]  slot_offset [4];
  logic [12:0] slot_level [4];
  logic [3:0]  slot_misses [4];
  logic [3:0]  slot_updated;
  logic [3:0]  peak_placed;

  // selected peak
  logic [8:0]  peak_coarse;
  logic [5:0]  peak_offset;
  logic [15:0] peak_power_high;
  logic [12:0] peak_level;
  logic        peak_wanted;

  assign peak_coarse = refined_coarse[9 * peak +: 9];
  assign peak_offset = refined_offset[6 * peak +: 6];
  assign peak_power_high = refined_power[32 * peak + 16 +: 16];

  always_comb begin
    if (peak_power_high[15]) begin
      peak_level = 13'd0;
    end else if (peak_power_high[14:13] != 2'd0) begin
      peak_level = 13'd8191;
    end else begin
      peak_level = peak_power_high[12:0];
    end
  end

  assign peak_wanted = ~refined_fill[peak] & (peak_level >= cfg_threshold) & ~peak_placed[peak];

  // neighbourhood of the peak, as in the local-maxima rule
  logic [8:0] near_coarse;
  logic [3:0] peak_row;
  logic [3:0] near_row;
  logic [4:0] azimuth_distance;
  logic       rows_close;
  logic       azimuths_close;
  logic       slot_outside;
  logic       slot_near;

  assign near_coarse = slot_coarse[slot];
  assign peak_row = cfg_grid ? {2'd0, peak_coarse[4:3]} : peak_coarse[8:5];
  assign near_row = cfg_grid ? {2'd0, near_coarse[4:3]} : near_coarse[8:5];
  assign azimuth_distance = near_coarse[4:0] - peak_coarse[4:0];
  assign rows_close = (near_row == peak_row) | ({1'b0, near_row} == peak_row + 5'd1)
                      | ({1'b0, peak_row} == near_row + 5'd1);

  always_comb begin
    if (cfg_grid) begin
      azimuths_close = (azimuth_distance[2:0] == 3'd0) | (azimuth_distance[2:0] == 3'd1)
                       | (azimuth_distance[2:0] == 3'd7);
    end else begin
      azimuths_close = (azimuth_distance == 5'd0) | (azimuth_distance == 5'd1)
                       | (azimuth_distance == 5'd31);
    end
  end

  // A slot left from a full-grid frame can hold an index beyond the test grid, which is never
  // near a test-grid peak.
  assign slot_outside = cfg_grid & (near_coarse[8:5] != 4'd0);
  assign slot_near = ~slot_outside
                     & ((rows_close & azimuths_close) | ((peak_row == 4'd0) & (near_row == 4'd0)));

  // slot update
  logic take;

  always_comb begin
    take = 1'b0;
    if (state == TALK_MATCH) begin
      take = peak_wanted & slot_active[slot] & ~slot_updated[slot] & slot_near;
    end else if (state == TALK_NEW) begin
      take = peak_wanted & ~slot_active[slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TALK_IDLE;
      peak <= 2'd0;
      slot <= 2'd0;
      slot_updated <= 4'd0;
      peak_placed <= 4'd0;
    end else begin
      case (state)
        TALK_IDLE: begin
          if (refined_valid) begin
            state <= TALK_MATCH;
            peak <= 2'd0;
            slot <= 2'd0;
            slot_updated <= 4'd0;
            peak_placed <= 4'd0;
          end
        end

        TALK_MATCH,
        TALK_NEW: begin
          if (take) begin
            slot_updated[slot] <= 1'b1;
            peak_placed[peak] <= 1'b1;
          end
          {peak, slot} <= {peak, slot} + 4'd1;
          if (({peak, slot} == 4'd15) & (state == TALK_MATCH)) begin
            state <= TALK_NEW;
          end else if ({peak, slot} == 4'd15) begin
            state <= TALK_MISS;
          end
        end

        TALK_MISS: begin
          state <= TALK_REPORT;
        end

        default: begin
          if (report_ready) begin
            state <= TALK_IDLE;
          end
        end
      endcase
    end
  end

  // A slot that took a peak in the new step was inactive at the frame start, and
  // slot_updated also marks it, so the miss step sees only slots that were active and
  // found nothing.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic [3:0] misses_next;

    assign misses_next = (slot_misses[s] == 4'd15) ? 4'd15 : slot_misses[s] + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_active[s] <= 1'b0;
        slot_coarse[s] <= 9'd0;
        slot_offset[s] <= 6'd0;
        slot_level[s] <= 13'd0;
        slot_misses[s] <= 4'd0;
      end else if (take & (slot == 2'(s))) begin
        slot_active[s] <= 1'b1;
        slot_coarse[s] <= peak_coarse;
        slot_offset[s] <= peak_offset;
        slot_level[s] <= peak_level;
        slot_misses[s] <= 4'd0;
      end else if ((state == TALK_MISS) & slot_active[s] & ~slot_updated[s]) begin
        slot_misses[s] <= misses_next;
        if (misses_next > cfg_hold) begin
          slot_active[s] <= 1'b0;
        end
      end
    end

    assign report_words[32 * (s + 1) +: 32] = {3'(s + 1), slot_active[s], slot_coarse[s],
                                                slot_offset[s], slot_level[s]};
  end

  // report header
  logic [12:0] report_frame;
  logic [3:0]  report_fill;
  logic [3:0]  active_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_frame <= 13'd0;
      report_fill <= 4'd0;
    end else if (state == TALK_MISS) begin
      report_frame <= frame_number;
      report_fill <= refined_fill;
    end
  end

  assign active_mask = {slot_active[3], slot_active[2], slot_active[1], slot_active[0]};
  assign report_words[31:0] = {3'd0, report_frame, active_mask, report_fill, 8'd0};

  assign refined_ready = (state == TALK_MISS);
  assign report_valid = (state == TALK_REPORT);

  // The frame is held from its start, not from the refined peaks, so that results_free stays
  // low through the whole frame and frame control sees it rise only after the report.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      talker_free <= 1'b1;
    end else if (frame_start) begin
      talker_free <= 1'b0;
    end else if (report_valid & report_ready) begin
      talker_free <= 1'b1;
    end
  end

endmodule
