// Peak search. We write every correlator result into its power bank, and after coarse_done
// we scan the coarse bank for the four strongest local maxima. The row 0 best is found
// first, then every direction is read with its neighbours and sorted into one top-4 list in
// which a local maximum outranks any other direction, so fills come after the maxima. During
// the fine pass we keep the best offset of each peak and hand the refined peaks to the talker
// after the last fine result. The host window takes any cycle that the result writes leave
// free, and the scan waits for it.

module srp_peak_search (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_grid,
  input  logic         frame_start,
  input  logic [12:0]  frame_number,

  input  logic         result_valid,
  input  logic         result_fine,
  input  logic [8:0]   result_index,
  input  logic [31:0]  result_power,
  input  logic         coarse_done,

  output logic         peaks_valid,
  output logic [35:0]  peak_coarse,

  output logic         refined_valid,
  input  logic         refined_ready,
  output logic [35:0]  refined_coarse,
  output logic [23:0]  refined_offset,
  output logic [127:0] refined_power,
  output logic [3:0]   refined_fill,

  input  logic         window_req,
  input  logic [9:0]   window_addr,
  output logic         window_ack,
  output logic [31:0]  window_data,

  output logic         map_ready,
  output logic [12:0]  map_frame
);

  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_ROW0,
    SCAN_MAIN,
    SCAN_DRAIN
  } scan_state_t;

  // result register
  logic        result_write;
  logic        result_write_fine;
  logic [8:0]  result_address;
  logic [31:0] result_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_write <= 1'b0;
    end else begin
      result_write <= result_valid;
    end
  end

  // The fine peak and offset are decoded here to keep the grid select out of the
  // refinement compare.
  logic [3:0]  fine_select;
  logic [5:0]  fine_offset;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      result_write_fine <= result_fine;
      result_address <= result_index;
      result_data <= result_power;
      fine_select <= 4'b0001 << (cfg_grid ? result_index[4:3] : result_index[7:6]);
      fine_offset <= cfg_grid ? {3'd0, result_index[2:0]} : result_index[5:0];
    end
  end

  logic coarse_write;
  logic fine_write;

  assign coarse_write = result_write & ~result_write_fine;
  assign fine_write = result_write & result_write_fine;

  // window arbitration
  logic window_stage1;
  logic window_stage2;
  logic window_bank1;
  logic window_bank2;
  logic window_waiting;
  logic window_coarse_read;
  logic window_fine_read;

  assign window_waiting = window_req & ~window_stage1 & ~window_stage2;
  assign window_coarse_read = window_waiting & ~window_addr[9] & ~coarse_write;
  assign window_fine_read = window_waiting & window_addr[9] & ~fine_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_stage1 <= 1'b0;
      window_stage2 <= 1'b0;
    end else begin
      window_stage1 <= window_coarse_read | window_fine_read;
      window_stage2 <= window_stage1;
    end
  end

  always_ff @(posedge clk) begin
    window_bank1 <= window_addr[9];
    window_bank2 <= window_bank1;
  end

  // scan sequencer
  scan_state_t scan_state;
  logic [3:0]  scan_row;
  logic [4:0]  scan_azimuth;
  logic [3:0]  scan_step;
  logic        scan_go;
  logic [3:0]  last_row;
  logic [4:0]  last_azimuth;
  logic [1:0]  tag_step;
  logic        insert_busy;

  assign last_row = cfg_grid ? 4'd3 : 4'd15;
  assign last_azimuth = cfg_grid ? 5'd7 : 5'd31;
  assign scan_go = ((scan_state == SCAN_ROW0) | (scan_state == SCAN_MAIN)) & ~coarse_write
                   & ~window_coarse_read;

  // Step 0 is the direction itself and steps 1 to 8 its neighbours, row above first.
  logic       step_up;
  logic       step_down;
  logic       step_left;
  logic       step_right;
  logic       step_center;
  logic       step_read;
  logic       step_last;
  logic [3:0] read_row;
  logic [4:0] read_azimuth;
  logic [8:0] scan_address;

  assign step_center = (scan_step == 4'd0);
  assign step_up = (scan_step >= 4'd1) & (scan_step <= 4'd3);
  assign step_down = (scan_step >= 4'd6);
  assign step_left = (scan_step == 4'd1) | (scan_step == 4'd4) | (scan_step == 4'd6);
  assign step_right = (scan_step == 4'd3) | (scan_step == 4'd5) | (scan_step == 4'd8);
  assign step_last = (scan_step == 4'd8);

  // Row 0 takes its same-row neighbours from the row 0 best, so it reads only the row below.
  always_comb begin
    if (scan_state == SCAN_ROW0) begin
      step_read = 1'b1;
    end else if (step_center) begin
      step_read = 1'b1;
    end else if (step_down) begin
      step_read = (scan_row != last_row);
    end else begin
      step_read = (scan_row != 4'd0);
    end
  end

  always_comb begin
    read_row = scan_row;
    if (step_up) begin
      read_row = scan_row - 4'd1;
    end else if (step_down) begin
      read_row = scan_row + 4'd1;
    end
  end

  always_comb begin
    read_azimuth = scan_azimuth;
    if (step_left) begin
      read_azimuth = scan_azimuth - 5'd1;
    end else if (step_right) begin
      read_azimuth = scan_azimuth + 5'd1;
    end
  end

  assign scan_address = cfg_grid ? {4'd0, read_row[1:0], read_azimuth[2:0]}
                                 : {read_row, read_azimuth};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state <= SCAN_IDLE;
      scan_row <= 4'd0;
      scan_azimuth <= 5'd0;
      scan_step <= 4'd0;
    end else begin
      case (scan_state)
        SCAN_IDLE: begin
          if (coarse_done) begin
            scan_state <= SCAN_ROW0;
            scan_row <= 4'd0;
            scan_azimuth <= 5'd0;
            scan_step <= 4'd0;
          end
        end

        SCAN_ROW0: begin
          if (scan_go) begin
            if (scan_azimuth == last_azimuth) begin
              scan_azimuth <= 5'd0;
              scan_state <= SCAN_MAIN;
            end else begin
              scan_azimuth <= scan_azimuth + 5'd1;
            end
          end
        end

        SCAN_MAIN: begin
          if (scan_go) begin
            if (step_last) begin
              scan_step <= 4'd0;
              if (scan_azimuth == last_azimuth) begin
                scan_azimuth <= 5'd0;
                if (scan_row == last_row) begin
                  scan_state <= SCAN_DRAIN;
                end else begin
                  scan_row <= scan_row + 4'd1;
                end
              end else begin
                scan_azimuth <= scan_azimuth + 5'd1;
              end
            end else begin
              scan_step <= scan_step + 4'd1;
            end
          end
        end

        default: begin
          if (~tag_step[0] & ~tag_step[1] & ~insert_busy) begin
            scan_state <= SCAN_IDLE;
          end
        end
      endcase
    end
  end

  // coarse bank port
  logic        coarse_en;
  logic [8:0]  coarse_addr;
  logic [31:0] coarse_rdata;

  assign coarse_en = coarse_write | window_coarse_read | (scan_go & step_read);

  always_comb begin
    if (coarse_write) begin
      coarse_addr = result_address;
    end else if (window_coarse_read) begin
      coarse_addr = window_addr[8:0];
    end else begin
      coarse_addr = scan_address;
    end
  end

  srp_sram_512x32 u_coarse_power (
    .clk   (clk),
    .en    (coarse_en),
    .we    (coarse_write),
    .addr  (coarse_addr),
    .wdata (result_data),
    .rdata (coarse_rdata)
  );

  // fine bank port
  logic        fine_en;
  logic [7:0]  fine_addr;
  logic [31:0] fine_rdata;

  assign fine_en = fine_write | window_fine_read;
  assign fine_addr = fine_write ? result_address[7:0] : window_addr[7:0];

  srp_sram_256x32 u_fine_power (
    .clk   (clk),
    .en    (fine_en),
    .we    (fine_write),
    .addr  (fine_addr),
    .wdata (result_data),
    .rdata (fine_rdata)
  );

  assign window_ack = window_stage2;
  assign window_data = window_bank2 ? fine_rdata : coarse_rdata;

  // scan read tags, aligned with coarse_rdata
  logic [1:0] tag_read;
  logic [1:0] tag_row0_pass;
  logic [1:0] tag_center;
  logic [1:0] tag_top_row;
  logic [1:0] tag_last;
  logic [8:0] tag_index [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_step <= 2'b00;
      tag_read <= 2'b00;
    end else begin
      tag_step <= {tag_step[0], scan_go};
      tag_read <= {tag_read[0], scan_go & step_read};
    end
  end

  always_ff @(posedge clk) begin
    tag_row0_pass <= {tag_row0_pass[0], scan_state == SCAN_ROW0};
    tag_center <= {tag_center[0], step_center};
    tag_top_row <= {tag_top_row[0], scan_row == 4'd0};
    tag_last <= {tag_last[0], step_last & (scan_state == SCAN_MAIN)};
    tag_index[0] <= scan_address;
    tag_index[1] <= tag_index[0];
  end

  // neighbour compare
  logic [31:0] center_power;
  logic [8:0]  center_index;
  logic        center_beaten;
  logic [4:0]  row0_best;
  logic        center_wins;
  logic        scan_word;
  logic        neighbour_word;
  logic        center_word;
  logic [4:0]  word_azimuth;

  assign center_wins = ($signed(center_power) > $signed(coarse_rdata))
                       | ((center_power == coarse_rdata) & (center_index < tag_index[1]));
  assign scan_word = tag_step[1] & tag_read[1];
  assign center_word = scan_word & ~tag_row0_pass[1] & tag_center[1];
  assign neighbour_word = scan_word & ~tag_row0_pass[1] & ~tag_center[1];
  assign word_azimuth = cfg_grid ? {2'd0, tag_index[1][2:0]} : tag_index[1][4:0];

  // The row 0 pass keeps the running best in the center register. Its words come in index
  // order, so a later word takes over only when strictly stronger.
  always_ff @(posedge clk) begin
    if (scan_word & tag_row0_pass[1]) begin
      if ((tag_index[1] == 9'd0) | ~center_wins) begin
        center_power <= coarse_rdata;
        center_index <= tag_index[1];
        row0_best <= word_azimuth;
      end
    end else if (center_word) begin
      center_power <= coarse_rdata;
      center_index <= tag_index[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_beaten <= 1'b0;
    end else if (center_word) begin
      center_beaten <= tag_top_row[1] & (word_azimuth != row0_best);
    end else if (neighbour_word & ~center_wins) begin
      center_beaten <= 1'b1;
    end
  end

  // top-4 insertion
  // The candidate walks down the list one entry per cycle and swaps with every entry that it
  // beats, so the list stays sorted. A direction takes at least 9 scan steps, so the walk of
  // 4 cycles is over before the next candidate comes.
  logic        cand_valid;
  logic        cand_max;
  logic [31:0] cand_power;
  logic [8:0]  cand_index;
  logic [1:0]  insert_step;
  logic        cand_load;
  logic        cand_new_max;

  logic        list_valid [4];
  logic        list_max [4];
  logic [31:0] list_power [4];
  logic [8:0]  list_index [4];

  logic        entry_valid;
  logic        entry_max;
  logic [31:0] entry_power;
  logic [8:0]  entry_index;
  logic        cand_wins;
  logic        cand_swap;

  assign cand_load = tag_step[1] & tag_last[1];
  assign cand_new_max = ~center_beaten & ~(neighbour_word & ~center_wins);

  assign entry_valid = list_valid[insert_step];
  assign entry_max = list_max[insert_step];
  assign entry_power = list_power[insert_step];
  assign entry_index = list_index[insert_step];

  // The wide power and index compare is made one cycle ahead and registered, to keep it off
  // the swap enables. While idle we compare the center against entry 0, and during the walk
  // the candidate against the entry after the current one. A candidate that has just swapped
  // is the entry above, which beats the current entry because the list is sorted, so the
  // compare made for the candidate before it is not used.
  logic [1:0]  ahead_step;
  logic [31:0] ahead_power;
  logic [8:0]  ahead_index;
  logic        ahead_beats;
  logic        cand_beats;
  logic        cand_swapped;

  assign ahead_step = insert_busy ? insert_step + 2'd1 : 2'd0;
  assign ahead_power = insert_busy ? cand_power : center_power;
  assign ahead_index = insert_busy ? cand_index : center_index;
  assign ahead_beats = ($signed(ahead_power) > $signed(list_power[ahead_step]))
                       | ((ahead_power == list_power[ahead_step])
                          & (ahead_index < list_index[ahead_step]));

  always_ff @(posedge clk) begin
    cand_beats <= ahead_beats;
  end

  assign cand_wins = ~entry_valid
                     | (cand_max & ~entry_max)
                     | ((cand_max == entry_max) & (cand_swapped | cand_beats));
  assign cand_swap = insert_busy & cand_valid & cand_wins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_busy <= 1'b0;
      insert_step <= 2'd0;
      cand_valid <= 1'b0;
      cand_swapped <= 1'b0;
    end else if (cand_load) begin
      insert_busy <= 1'b1;
      insert_step <= 2'd0;
      cand_valid <= 1'b1;
      cand_swapped <= 1'b0;
    end else if (insert_busy) begin
      insert_step <= insert_step + 2'd1;
      if (insert_step == 2'd3) begin
        insert_busy <= 1'b0;
      end
      if (cand_swap) begin
        cand_valid <= entry_valid;
      end
      cand_swapped <= cand_swap;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_load) begin
      cand_max <= cand_new_max;
      cand_power <= center_power;
      cand_index <= center_index;
    end else if (cand_swap) begin
      cand_max <= entry_max;
      cand_power <= entry_power;
      cand_index <= entry_index;
    end
  end

  // The compare made ahead holds only if the walk is over when the next candidate loads.
  /* verilator lint_off SYNCASYNCNET */
  walk_over_before_load: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(cand_load && insert_busy)
  );
  /* verilator lint_on SYNCASYNCNET */

  for (genvar r = 0; r < 4; r++) begin : g_list
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        list_valid[r] <= 1'b0;
        list_max[r] <= 1'b0;
        list_index[r] <= 9'd0;
      end else if (coarse_done) begin
        list_valid[r] <= 1'b0;
      end else if (cand_swap & (insert_step == 2'(r))) begin
        list_valid[r] <= 1'b1;
        list_max[r] <= cand_max;
        list_index[r] <= cand_index;
      end
    end

    always_ff @(posedge clk) begin
      if (cand_swap & (insert_step == 2'(r))) begin
        list_power[r] <= cand_power;
      end
    end

    assign peak_coarse[9 * r +: 9] = list_index[r];
    assign refined_fill[r] = ~list_max[r];
  end

  assign refined_coarse = peak_coarse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peaks_valid <= 1'b0;
    end else if (frame_start) begin
      peaks_valid <= 1'b0;
    end else if ((scan_state == SCAN_DRAIN) & ~tag_step[0] & ~tag_step[1] & ~insert_busy) begin
      peaks_valid <= 1'b1;
    end
  end

  // refinement
  logic        best_seen [4];
  logic [31:0] best_power [4];
  logic [5:0]  best_offset [4];
  logic        fine_wins;
  logic [8:0]  fine_count;
  logic        fine_last;

  logic        peak_seen;
  logic [31:0] peak_power;
  logic [5:0]  peak_offset;

  always_comb begin
    peak_seen = 1'b0;
    peak_power = 32'd0;
    peak_offset = 6'd0;
    for (int r = 0; r < 4; r++) begin
      peak_seen = peak_seen | (fine_select[r] & best_seen[r]);
      peak_power = peak_power | ({32{fine_select[r]}} & best_power[r]);
      peak_offset = peak_offset | ({6{fine_select[r]}} & best_offset[r]);
    end
  end

  assign fine_wins = ~peak_seen
                     | ($signed(result_data) > $signed(peak_power))
                     | ((result_data == peak_power) & (fine_offset < peak_offset));
  assign fine_last = fine_count == (cfg_grid ? 9'd31 : 9'd255);

  for (genvar r = 0; r < 4; r++) begin : g_best
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        best_seen[r] <= 1'b0;
      end else if (frame_start) begin
        best_seen[r] <= 1'b0;
      end else if (fine_write & fine_wins & fine_select[r]) begin
        best_seen[r] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (fine_write & fine_wins & fine_select[r]) begin
        best_power[r] <= result_data;
        best_offset[r] <= fine_offset;
      end
    end

    assign refined_power[32 * r +: 32] = best_power[r];
    assign refined_offset[6 * r +: 6] = best_offset[r];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_count <= 9'd0;
      refined_valid <= 1'b0;
    end else begin
      if (frame_start) begin
        fine_count <= 9'd0;
      end else if (fine_write) begin
        fine_count <= fine_count + 9'd1;
      end

      if (fine_write & fine_last) begin
        refined_valid <= 1'b1;
      end else if (refined_ready) begin
        refined_valid <= 1'b0;
      end
    end
  end

  // power map status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_ready <= 1'b0;
      map_frame <= 13'd0;
    end else if (fine_write & fine_last) begin
      map_ready <= 1'b1;
      map_frame <= frame_number;
    end else if (coarse_write) begin
      map_ready <= 1'b0;
    end
  end

endmodule
