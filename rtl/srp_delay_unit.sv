// The delay unit computes every lane's start and step phasors, one pair ahead of the
// broadcast. At the first pair of a batch we rotate out each lane's elevation and azimuth and
// multiply them into the unit vector, and for every pair we project the microphone
// difference onto it and rotate out the start and step phasors. One pipelined rotation CORDIC
// and one two-stage multiplier serve all of this, and the phasors leave over the shared bus.

module srp_delay_unit #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_grid,
  input  logic [127:0] cfg_mic_x,
  input  logic [127:0] cfg_mic_y,
  input  logic [35:0]  peak_coarse,

  input  logic         pass_start,
  input  logic         pass_fine,
  input  logic         next_free,

  output logic         phasor_valid,
  output logic [2:0]   phasor_lane,
  output logic         phasor_step,
  output logic [23:0]  phasor_data
);

  localparam logic [9:0] LANE_COUNT = 10'(LANES);
  localparam logic [3:0] JOBS = 4'(2 * LANES);
  localparam logic [2:0] LAST_LANE = 3'(LANES - 1);

  // rotation jobs
  localparam logic [1:0] JOB_START = 2'd0;
  localparam logic [1:0] JOB_STEP = 2'd1;
  localparam logic [1:0] JOB_THETA = 2'd2;
  localparam logic [1:0] JOB_PHI = 2'd3;

  // multiplier jobs
  localparam logic [1:0] PRODUCT_UX = 2'd0;
  localparam logic [1:0] PRODUCT_UY = 2'd1;
  localparam logic [1:0] PRODUCT_DX = 2'd2;
  localparam logic [1:0] PRODUCT_DY = 2'd3;

  // CORDIC angle constants
  function automatic logic [15:0] atan_step(int i);
    case (i)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      9: return 16'd20;
      10: return 16'd10;
      11: return 16'd5;
      12: return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  typedef struct packed {
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [15:0] z;
  } rotation_t;

  // Iterations first to first + count - 1 of the rotation CORDIC. The outputs stay within
  // +-16388, so x and y fit 16 bits and the specification's 18 bits never wrap.
  function automatic rotation_t rotate(rotation_t value, int first, int count);
    rotation_t          result;
    logic signed [15:0] x_shifted;
    logic signed [15:0] y_shifted;
    result = value;
    for (int i = first; i < first + count; i++) begin
      x_shifted = result.x >>> i;
      y_shifted = result.y >>> i;
      if (!result.z[15]) begin
        result.x = result.x - y_shifted;
        result.y = result.y + x_shifted;
        result.z = result.z - atan_step(i);
      end else begin
        result.x = result.x + y_shifted;
        result.y = result.y - x_shifted;
        result.z = result.z + atan_step(i);
      end
    end
    return result;
  endfunction

  // control
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ANGLE,
    PAIR
  } state_t;

  state_t     state;
  logic       fine_pass;
  logic [9:0] batch_base;
  logic [4:0] pair_index;
  logic [2:0] mic_i;
  logic [2:0] mic_j;
  logic [3:0] issue_count;
  logic [3:0] words_sent;
  logic       issuing;
  logic       angles_done;
  logic       pair_done;
  logic [9:0] direction_count;

  assign direction_count = cfg_grid ? 10'd32 : (fine_pass ? 10'd256 : 10'd512);
  assign issuing = issue_count != JOBS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fine_pass <= 1'b0;
      batch_base <= '0;
      pair_index <= '0;
      mic_i <= '0;
      mic_j <= 3'd1;
      issue_count <= '0;
    end else if (pass_start) begin
      state <= WAIT;
      fine_pass <= pass_fine;
      batch_base <= '0;
      pair_index <= '0;
      mic_i <= '0;
      mic_j <= 3'd1;
    end else begin
      if ((state == ANGLE || state == PAIR) && issuing) begin
        issue_count <= issue_count + 4'd1;
      end

      case (state)
        WAIT: begin
          if (next_free) begin
            if (pair_index == 5'd0) begin
              state <= ANGLE;
            end else begin
              state <= PAIR;
            end
            issue_count <= '0;
          end
        end

        ANGLE: begin
          if (angles_done) begin
            state <= PAIR;
            issue_count <= '0;
          end
        end

        PAIR: begin
          if (pair_done) begin
            state <= WAIT;

            if (mic_j == 3'd7) begin
              mic_i <= mic_i + 3'd1;
              mic_j <= mic_i + 3'd2;
            end else begin
              mic_j <= mic_j + 3'd1;
            end

            if (pair_index == 5'd27) begin
              pair_index <= '0;
              mic_i <= '0;
              mic_j <= 3'd1;
              batch_base <= batch_base + LANE_COUNT;
              if (batch_base + LANE_COUNT >= direction_count) begin
                state <= IDLE;
              end
            end else begin
              pair_index <= pair_index + 5'd1;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // direction angles
  // Both grids have power-of-two steps, so the grid formulas reduce to bit fields plus one
  // constant offset on the fine azimuth.
  logic [2:0]  angle_lane;
  logic [8:0]  direction;
  logic [1:0]  peak;
  logic [8:0]  coarse;
  logic [5:0]  offset;
  logic [15:0] theta;
  logic [15:0] phi;

  assign angle_lane = issue_count[3:1];
  assign direction = batch_base[8:0] + 9'(angle_lane);
  assign peak = cfg_grid ? direction[4:3] : direction[7:6];
  assign offset = cfg_grid ? {3'd0, direction[2:0]} : direction[5:0];

  always_comb begin
    case (peak)
      2'd0: coarse = peak_coarse[8:0];
      2'd1: coarse = peak_coarse[17:9];
      2'd2: coarse = peak_coarse[26:18];
      default: coarse = peak_coarse[35:27];
    endcase
    if (!fine_pass) begin
      coarse = direction[8:0];
    end
  end

  always_comb begin
    case ({cfg_grid, fine_pass})
      2'b00: begin
        theta = {2'b00, coarse[8:5], 10'h200};
        phi = {coarse[4:0], 11'h000};
      end
      2'b01: begin
        theta = {2'b00, coarse[8:5], offset[5:3], 7'h40};
        phi = {coarse[4:0], offset[2:0], 8'h00} - 16'd896;
      end
      2'b10: begin
        theta = {2'b00, coarse[4:3], 12'h800};
        phi = {coarse[2:0], 13'h0000};
      end
      default: begin
        theta = {2'b00, coarse[4:3], offset[2], 11'h400};
        phi = {coarse[2:0], offset[1:0], 11'h000} - 16'd3072;
      end
    endcase
  end

  // rotation input
  logic        sum_valid;
  logic [1:0]  sum_job;
  logic [2:0]  sum_lane;
  logic [29:0] sum;
  logic        step_pending;
  logic [2:0]  step_lane;
  logic [15:0] delay_hold;

  logic        rotation_valid;
  logic [1:0]  rotation_job;
  logic [2:0]  rotation_lane;
  logic [15:0] rotation_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_valid <= 1'b0;
      step_pending <= 1'b0;
    end else begin
      rotation_valid <= (state == ANGLE && issuing)
                        || (sum_valid && sum_job == PRODUCT_DY)
                        || step_pending;
      step_pending <= sum_valid && sum_job == PRODUCT_DY;
    end
  end

  // The start phasor is rot(4 P), taken straight from the projection sum, and the step
  // rot(P) follows a cycle later from the hold register.
  always_ff @(posedge clk) begin
    delay_hold <= sum[29:14];
    step_lane <= sum_lane;
    if (state == ANGLE) begin
      rotation_job <= issue_count[0] ? JOB_PHI : JOB_THETA;
      rotation_lane <= angle_lane;
      rotation_angle <= issue_count[0] ? phi : theta;
    end else if (step_pending) begin
      rotation_job <= JOB_STEP;
      rotation_lane <= step_lane;
      rotation_angle <= delay_hold;
    end else begin
      rotation_job <= JOB_START;
      rotation_lane <= sum_lane;
      rotation_angle <= {sum[27:14], 2'b00};
    end
  end

  // rotation CORDIC, two iterations per stage
  // z shrinks with every iteration, so each stage keeps only the bits its range needs.
  rotation_t rotation_start;

  always_comb begin
    case (rotation_angle[15:14])
      2'd0: begin
        rotation_start.x = 16'sd9949;
        rotation_start.y = 16'sd0;
      end
      2'd1: begin
        rotation_start.x = 16'sd0;
        rotation_start.y = 16'sd9949;
      end
      2'd2: begin
        rotation_start.x = -16'sd9949;
        rotation_start.y = 16'sd0;
      end
      default: begin
        rotation_start.x = 16'sd0;
        rotation_start.y = -16'sd9949;
      end
    endcase
    rotation_start.z = {2'b00, rotation_angle[13:0]};
  end

  logic               stage_valid [6];
  logic [1:0]         stage_job [6];
  logic [2:0]         stage_lane [6];
  logic signed [15:0] stage_x [6];
  logic signed [15:0] stage_y [6];
  logic signed [12:0] stage1_z;
  logic signed [10:0] stage2_z;
  logic signed [8:0]  stage3_z;
  logic signed [6:0]  stage4_z;
  logic signed [4:0]  stage5_z;
  logic signed [2:0]  stage6_z;

  rotation_t stage1_next;
  rotation_t stage2_next;
  rotation_t stage3_next;
  rotation_t stage4_next;
  rotation_t stage5_next;
  rotation_t stage6_next;

  /* verilator lint_off UNUSEDSIGNAL */
  rotation_t rotation_end;
  /* verilator lint_on UNUSEDSIGNAL */

  assign stage1_next = rotate(rotation_start, 0, 3);
  assign stage2_next = rotate({stage_x[0], stage_y[0], 16'(stage1_z)}, 3, 2);
  assign stage3_next = rotate({stage_x[1], stage_y[1], 16'(stage2_z)}, 5, 2);
  assign stage4_next = rotate({stage_x[2], stage_y[2], 16'(stage3_z)}, 7, 2);
  assign stage5_next = rotate({stage_x[3], stage_y[3], 16'(stage4_z)}, 9, 2);
  assign stage6_next = rotate({stage_x[4], stage_y[4], 16'(stage5_z)}, 11, 2);
  assign rotation_end = rotate({stage_x[5], stage_y[5], 16'(stage6_z)}, 13, 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= rotation_valid;
      for (int k = 1; k < 6; k++) begin
        stage_valid[k] <= stage_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_job[0] <= rotation_job;
    stage_lane[0] <= rotation_lane;
    for (int k = 1; k < 6; k++) begin
      stage_job[k] <= stage_job[k - 1];
      stage_lane[k] <= stage_lane[k - 1];
    end

    stage_x[0] <= stage1_next.x;
    stage_y[0] <= stage1_next.y;
    stage1_z <= stage1_next.z[12:0];

    stage_x[1] <= stage2_next.x;
    stage_y[1] <= stage2_next.y;
    stage2_z <= stage2_next.z[10:0];

    stage_x[2] <= stage3_next.x;
    stage_y[2] <= stage3_next.y;
    stage3_z <= stage3_next.z[8:0];

    stage_x[3] <= stage4_next.x;
    stage_y[3] <= stage4_next.y;
    stage4_z <= stage4_next.z[6:0];

    stage_x[4] <= stage5_next.x;
    stage_y[4] <= stage5_next.y;
    stage5_z <= stage5_next.z[4:0];

    stage_x[5] <= stage6_next.x;
    stage_y[5] <= stage6_next.y;
    stage6_z <= stage6_next.z[2:0];
  end

  // phasor bus
  logic        word_out;
  logic [11:0] rounded_x;
  logic [11:0] rounded_y;

  assign word_out = stage_valid[5] && !stage_job[5][1];
  // (v + 8) >>> 4 is bits 15:4 plus bit 3
  assign rounded_x = rotation_end.x[15:4] + 12'(rotation_end.x[3]);
  assign rounded_y = rotation_end.y[15:4] + 12'(rotation_end.y[3]);
  assign pair_done = word_out && words_sent == JOBS - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_valid <= 1'b0;
      phasor_lane <= '0;
      phasor_step <= 1'b0;
      words_sent <= '0;
    end else begin
      phasor_valid <= word_out;
      if (word_out) begin
        phasor_lane <= stage_lane[5];
        phasor_step <= stage_job[5] == JOB_STEP;
        words_sent <= pair_done ? 4'd0 : words_sent + 4'd1;
      end
      if (pass_start) begin
        words_sent <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_out) begin
      phasor_data <= {rounded_x, rounded_y};
    end
  end

  // unit vector operands
  logic signed [15:0] sine_theta;
  logic signed [15:0] sine_phi;
  logic               uy_pending;
  logic [2:0]         uy_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uy_pending <= 1'b0;
    end else begin
      uy_pending <= stage_valid[5] && stage_job[5] == JOB_PHI;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5] && stage_job[5] == JOB_THETA) begin
      sine_theta <= rotation_end.y;
    end
    sine_phi <= rotation_end.y;
    uy_lane <= stage_lane[5];
  end

  // unit vectors of the batch and microphone differences of the pair
  logic signed [15:0] unit_x [LANES];
  logic signed [15:0] unit_y [LANES];
  logic signed [16:0] delta_x;
  logic signed [16:0] delta_y;
  logic signed [15:0] pair_unit_x;
  logic signed [15:0] pair_unit_y;
  logic [2:0]         pair_lane;

  assign pair_lane = issue_count[3:1];

  always_ff @(posedge clk) begin
    delta_x <= 17'(signed'(cfg_mic_x[16 * mic_j +: 16])) - 17'(signed'(cfg_mic_x[16 * mic_i +: 16]));
    delta_y <= 17'(signed'(cfg_mic_y[16 * mic_j +: 16])) - 17'(signed'(cfg_mic_y[16 * mic_i +: 16]));
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (sum_valid && sum_lane == 3'(l) && sum_job == PRODUCT_UX) begin
        unit_x[l] <= sum[29:14];
      end
      if (sum_valid && sum_lane == 3'(l) && sum_job == PRODUCT_UY) begin
        unit_y[l] <= sum[29:14];
      end
    end
  end

  assign angles_done = sum_valid && sum_job == PRODUCT_UY && sum_lane == LAST_LANE;

  always_comb begin
    pair_unit_x = unit_x[0];
    pair_unit_y = unit_y[0];
    for (int l = 1; l < LANES; l++) begin
      if (pair_lane == 3'(l)) begin
        pair_unit_x = unit_x[l];
        pair_unit_y = unit_y[l];
      end
    end
  end

  // multiplier operands
  logic               operand_valid;
  logic [1:0]         operand_job;
  logic [2:0]         operand_lane;
  logic signed [16:0] operand_a;
  logic signed [15:0] operand_b;
  logic               unit_start;
  logic               pair_issue;

  assign unit_start = stage_valid[5] && stage_job[5] == JOB_PHI;
  assign pair_issue = state == PAIR && issuing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= unit_start || uy_pending || pair_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_start) begin
      operand_job <= PRODUCT_UX;
      operand_lane <= stage_lane[5];
      operand_a <= 17'(sine_theta);
      operand_b <= rotation_end.x;
    end else if (uy_pending) begin
      operand_job <= PRODUCT_UY;
      operand_lane <= uy_lane;
      operand_a <= 17'(sine_theta);
      operand_b <= sine_phi;
    end else if (issue_count[0]) begin
      operand_job <= PRODUCT_DY;
      operand_lane <= pair_lane;
      operand_a <= delta_y;
      operand_b <= pair_unit_y;
    end else begin
      operand_job <= PRODUCT_DX;
      operand_lane <= pair_lane;
      operand_a <= delta_x;
      operand_b <= pair_unit_x;
    end
  end

  // partial products
  // Only the sum modulo 2^30 is needed (bits 29:14 give u and P), so the product is split
  // at bit 8 of b and the upper part keeps 22 bits.
  logic               partial_valid;
  logic [1:0]         partial_job;
  logic [2:0]         partial_lane;
  logic signed [24:0] partial_low;
  logic signed [21:0] partial_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_job <= operand_job;
    partial_lane <= operand_lane;
    partial_low <= 25'(operand_a) * 25'(signed'({1'b0, operand_b[7:0]}));
    partial_high <= 22'(operand_a) * 22'(signed'(operand_b[15:8]));
  end

  // sum with the rounding constant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_job <= partial_job;
    sum_lane <= partial_lane;
    if (partial_valid) begin
      sum <= 30'(partial_low) + {partial_high, 8'h00}
             + (partial_job == PRODUCT_DY ? sum : 30'd8192);
    end
  end

endmodule
