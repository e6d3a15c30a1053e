// Frame control: starts a frame on the frame buffers in turn, 0, 1, 0, and so on.
// A frame starts when its buffer is full, no frame is in process, the correlator is idle
// and the talker unit and report buffer are free. The frame stays in process until its
// report has left the report buffer, which we see as results_free rising again after
// it fell, so frame_number holds for the talker until the report is out.

module srp_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  buffer_full,
  input  logic        build_done,
  input  logic        corr_busy,
  input  logic        results_free,

  output logic        build_start,
  output logic        build_buffer,
  output logic        frame_start,
  output logic [12:0] frame_number,
  output logic        busy
);

  logic start;
  logic results_held;
  logic finish;

  assign start = ~busy & buffer_full[~build_buffer] & ~corr_busy & results_free;
  assign finish = results_held & results_free;

  // build_buffer and frame_number reset to the values before frame 0, buffer 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      build_buffer <= 1'b1;
      frame_number <= '1;
    end else begin
      frame_start <= start;
      if (start) begin
        build_buffer <= ~build_buffer;
        frame_number <= frame_number + 13'd1;
      end
    end
  end

  assign build_start = frame_start;

  // frame in process
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      results_held <= 1'b0;
    end else begin
      results_held <= ~results_free;
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // The assertions sample the reset synchronously in disable iff, which is what Verilator
  // reports as a reset used both ways. It never reaches the netlist.
  /* verilator lint_off SYNCASYNCNET */
  build_done_in_frame: assert property (
    @(posedge clk) disable iff (!rst_n)
    !build_done || busy
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
