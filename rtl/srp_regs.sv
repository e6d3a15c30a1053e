// Register file on clk_core, with the configuration shadows and the core side of the
// register port crossing. A synchronized request is performed once while cross_done is low,
// and cross_done stays high until the request level falls. A WINDOW_DATA read completes
// when the peak search returns the power bank word.

module srp_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cross_req,
  input  logic         cross_we,
  input  logic [7:0]   cross_addr,
  input  logic [31:0]  cross_wdata,
  output logic         cross_done,
  output logic [31:0]  cross_rdata,
  output logic         core_ready,

  input  logic         frame_start,
  input  logic [12:0]  frame_number,
  input  logic         busy,
  input  logic [1:0]   buffer_full,
  input  logic [15:0]  drop_count,
  input  logic         map_ready,
  input  logic [12:0]  map_frame,
  input  logic [15:0]  report_count,

  output logic         window_req,
  output logic [9:0]   window_addr,
  input  logic         window_ack,
  input  logic [31:0]  window_data,

  output logic         cfg_grid,
  output logic [127:0] cfg_mic_x,
  output logic [127:0] cfg_mic_y,
  output logic [12:0]  cfg_threshold,
  output logic [3:0]   cfg_hold
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h03;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h04;
  localparam logic [7:0] ADDR_LOADED_FRAME = 8'h05;
  localparam logic [7:0] ADDR_TRACK = 8'h06;
  localparam logic [7:0] ADDR_WINDOW_ADDR = 8'h07;
  localparam logic [7:0] ADDR_WINDOW_DATA = 8'h08;
  localparam logic [4:0] ADDR_MIC = 5'b00010;

  localparam logic [31:0] ID_VALUE = 32'h5352_5001;

  logic        request_seen;
  logic        pending;
  logic        window_read;
  logic        window_live;
  logic        perform;
  logic        write;
  logic        mic_write;
  logic        apply_set;
  logic        apply_clear;
  logic        load;

  logic        grid;
  logic        apply;
  logic [12:0] threshold;
  logic [3:0]  hold;
  logic [12:0] loaded_frame;
  logic [31:0] mic [8];
  logic        mic_addressed;
  logic [31:0] mic_selected;
  logic [31:0] read_value;

  // request level from clk_reg
  srp_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (request_seen)
  );

  // core ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // perform once per request
  assign pending = request_seen & ~cross_done & ~window_req;
  assign window_read = ~cross_we & (cross_addr == ADDR_WINDOW_DATA);
  assign perform = pending & ~window_read;
  assign write = perform & cross_we;

  // A window read whose request falls before the ack is dropped, so that a later request
  // is never completed with its data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_done <= 1'b0;
      window_req <= 1'b0;
      window_live <= 1'b0;
    end else begin
      if (window_req) begin
        if (window_ack) begin
          window_req <= 1'b0;
          cross_done <= window_live & request_seen;
        end
        window_live <= window_live & request_seen;
      end else if (!request_seen) begin
        cross_done <= 1'b0;
      end else if (pending) begin
        if (window_read) begin
          window_req <= 1'b1;
          window_live <= 1'b1;
        end else begin
          cross_done <= 1'b1;
        end
      end
    end
  end

  // read data
  assign mic_addressed = cross_addr[7:3] == ADDR_MIC;
  assign mic_selected = mic[cross_addr[2:0]];

  always_comb begin
    read_value = '0;
    case (cross_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value[1:0] = {apply, grid};
      ADDR_STATUS: read_value = {3'd0, map_frame, 12'd0, buffer_full, busy, map_ready};
      ADDR_FRAME_COUNT: read_value[15:0] = report_count;
      ADDR_DROP_COUNT: read_value[15:0] = drop_count;
      ADDR_LOADED_FRAME: read_value[12:0] = loaded_frame;
      ADDR_TRACK: read_value[19:0] = {hold, 3'd0, threshold};
      ADDR_WINDOW_ADDR: read_value[9:0] = window_addr;
      default: begin
        if (mic_addressed) begin
          read_value = mic_selected;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      cross_rdata <= read_value;
    end else if (window_req && window_ack) begin
      cross_rdata <= window_data;
    end
  end

  // apply rules
  assign mic_write = write & mic_addressed;
  assign apply_set = write & (cross_addr == ADDR_CONTROL) & cross_wdata[1];
  assign apply_clear = mic_write | write & (cross_addr == ADDR_CONTROL | cross_addr == ADDR_TRACK);
  assign load = frame_start & apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else if (apply_set) begin
      apply <= 1'b1;
    end else if (apply_clear || load) begin
      apply <= 1'b0;
    end
  end

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid <= 1'b0;
      threshold <= '0;
      hold <= '0;
      window_addr <= '0;
    end else if (write) begin
      if (cross_addr == ADDR_CONTROL) begin
        grid <= cross_wdata[0];
      end
      if (cross_addr == ADDR_TRACK) begin
        threshold <= cross_wdata[12:0];
        hold <= cross_wdata[19:16];
      end
      if (cross_addr == ADDR_WINDOW_ADDR) begin
        window_addr <= cross_wdata[9:0];
      end
    end
  end

  for (genvar m = 0; m < 8; m++) begin : gen_mic
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mic[m] <= '0;
      end else if (mic_write && cross_addr[2:0] == m[2:0]) begin
        mic[m] <= cross_wdata;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_mic_x[16*m +: 16] <= '0;
        cfg_mic_y[16*m +: 16] <= '0;
      end else if (load) begin
        cfg_mic_x[16*m +: 16] <= mic[m][15:0];
        cfg_mic_y[16*m +: 16] <= mic[m][31:16];
      end
    end
  end

  // shadows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_grid <= 1'b0;
      cfg_threshold <= '0;
      cfg_hold <= '0;
      loaded_frame <= '0;
    end else if (load) begin
      cfg_grid <= grid;
      cfg_threshold <= threshold;
      cfg_hold <= hold;
      loaded_frame <= frame_number;
    end
  end

  // The assertions sample the reset synchronously in disable iff, which is what Verilator
  // reports as a reset used both ways. It never reaches the netlist.
  /* verilator lint_off SYNCASYNCNET */
  // crossing rules
  one_perform_per_request: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(perform && cross_done) && (!$past(perform) || cross_done)
  );

  window_read_once: assert property (
    @(posedge clk) disable iff (!rst_n)
    !$rose(window_req) || !$past(cross_done) && $past(request_seen)
  );

  done_needs_request: assert property (
    @(posedge clk) disable iff (!rst_n)
    !$rose(cross_done) || $past(request_seen)
  );

  done_held_with_request: assert property (
    @(posedge clk) disable iff (!rst_n)
    !$fell(cross_done) || !$past(request_seen)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
