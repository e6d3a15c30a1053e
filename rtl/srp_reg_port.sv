// Register port on clk_reg and the clk_reg side of the crossing to the register file.
// We take a request only while the core is ready and its done flag is low, copy address,
// data and direction into holding registers and raise cross_req. When the synchronized
// cross_done arrives we capture the read data, drop cross_req and acknowledge, and reg_ack
// falls with reg_req.

module srp_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cross_req,
  output logic        cross_we,
  output logic [7:0]  cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_done,
  input  logic [31:0] cross_rdata,
  input  logic        core_ready
);

  logic done_seen;
  logic ready_seen;
  logic accept;
  logic complete;

  // core side levels
  srp_sync #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_done),
    .q     (done_seen)
  );

  srp_sync #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  assign accept = reg_req & ~reg_ack & ~cross_req & ready_seen & ~done_seen;
  assign complete = cross_req & done_seen;

  // request level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_req <= 1'b0;
    end else if (accept) begin
      cross_req <= 1'b1;
    end else if (complete) begin
      cross_req <= 1'b0;
    end
  end

  // holding registers
  always_ff @(posedge clk) begin
    if (accept) begin
      cross_we <= reg_we;
      cross_addr <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

  // acknowledge and read data
  // A host that drops reg_req before the acknowledge gets none, and the port goes idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req & (reg_ack | complete);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (complete) begin
      reg_rdata <= cross_rdata;
    end
  end

  // The assertions sample the reset synchronously in disable iff, which is what Verilator
  // reports as a reset used both ways. It never reaches the netlist.
  /* verilator lint_off SYNCASYNCNET */
  // crossing rules
  ack_needs_request: assert property (
    @(posedge clk) disable iff (!rst_n)
    !$rose(reg_ack) || $past(reg_req) && $past(cross_req)
  );

  holding_stable: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(cross_req && $past(cross_req)) || $stable(cross_we) && $stable(cross_addr) && $stable(cross_wdata)
  );

  request_after_done_low: assert property (
    @(posedge clk) disable iff (!rst_n)
    !$rose(cross_req) || !$past(done_seen) && $past(ready_seen)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
