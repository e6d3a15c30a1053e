// Report buffer and rpt_* port. We keep only the word position and the output word, because
// the talker's report words stay fixed until the next frame, which cannot start before this
// buffer is empty. A report is stored when the talker hands it over and leaves one word per
// rpt_ready, position 0 first.

module srp_report (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         report_valid,
  output logic         report_ready,
  input  logic [159:0] report_words,
  input  logic         talker_free,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [31:0]  rpt_data,

  output logic [15:0]  report_count,
  output logic         results_free
);

  logic [2:0]  position;
  logic        store;
  logic        taken;
  logic [31:0] next_word;

  assign report_ready = ~rpt_valid;
  assign store = report_valid & report_ready;
  assign taken = rpt_valid & rpt_ready;
  assign results_free = talker_free & ~rpt_valid;

  always_comb begin
    case (position)
      3'd0: next_word = report_words[63:32];
      3'd1: next_word = report_words[95:64];
      3'd2: next_word = report_words[127:96];
      default: next_word = report_words[159:128];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= 32'd0;
      position <= 3'd0;
      report_count <= 16'd0;
    end else if (store) begin
      rpt_valid <= 1'b1;
      rpt_data <= report_words[31:0];
      position <= 3'd0;
      report_count <= report_count + 16'd1;
    end else if (taken) begin
      rpt_data <= next_word;
      position <= position + 3'd1;
      if (position == 3'd4) begin
        rpt_valid <= 1'b0;
      end
    end
  end

endmodule
