// Dedza-SRP talker localizer, top level

module srp #(
  parameter int LANES = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        spec_valid,
  output logic        spec_ready,
  input  logic [31:0] spec_data,
  input  logic [2:0]  spec_mic,
  input  logic [7:0]  spec_bin,
  input  logic        spec_last,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // resets
  logic rst_n;
  logic rst_reg_sync_n;

  // register port crossing
  logic        cross_req;
  logic        cross_we;
  logic [7:0]  cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_done;
  logic [31:0] cross_rdata;
  logic        core_ready;

  // frame control
  logic [1:0]  buffer_full;
  logic        build_start;
  logic        build_buffer;
  logic        build_done;
  logic        frame_start;
  logic [12:0] frame_number;
  logic        busy;
  logic        corr_busy;
  logic        results_free;

  // phase banks
  logic        phase_rd_en;
  logic        phase_rd_buffer;
  logic [9:0]  phase_rd_addr;
  logic [7:0]  phase_rd_data;
  logic [1:0]  buffer_release;

  // pair bank writes
  logic [3:0]   pair_wr_en;
  logic [8:0]   pair_wr_addr;
  logic [127:0] pair_wr_data;

  // passes and phasor bus
  logic        pass_start;
  logic        pass_fine;
  logic        next_free;
  logic        phasor_valid;
  logic [2:0]  phasor_lane;
  logic        phasor_step;
  logic [23:0] phasor_data;

  // results and peaks
  logic        result_valid;
  logic        result_fine;
  logic [8:0]  result_index;
  logic [31:0] result_power;
  logic        coarse_done;
  logic        peaks_valid;
  logic [35:0] peak_coarse;

  logic         refined_valid;
  logic         refined_ready;
  logic [35:0]  refined_coarse;
  logic [23:0]  refined_offset;
  logic [127:0] refined_power;
  logic [3:0]   refined_fill;

  logic         report_valid;
  logic         report_ready;
  logic [159:0] report_words;
  logic         talker_free;

  // status
  logic [15:0] drop_count;
  logic        map_ready;
  logic [12:0] map_frame;
  logic [15:0] report_count;

  // memory window
  logic        window_req;
  logic [9:0]  window_addr;
  logic        window_ack;
  logic [31:0] window_data;

  // shadows
  logic         cfg_grid;
  logic [127:0] cfg_mic_x;
  logic [127:0] cfg_mic_y;
  logic [12:0]  cfg_threshold;
  logic [3:0]   cfg_hold;

  // The scan chains are stitched in the layout, which connects scan_in and scan_out.
  assign scan_out = '0;

  srp_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  srp_reset_sync u_reset_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_n     (rst_reg_sync_n)
  );

  srp_reg_port u_reg_port (
    .clk         (clk_reg),
    .rst_n       (rst_reg_sync_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_done  (cross_done),
    .cross_rdata (cross_rdata),
    .core_ready  (core_ready)
  );

  srp_regs u_regs (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .cross_req     (cross_req),
    .cross_we      (cross_we),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_done    (cross_done),
    .cross_rdata   (cross_rdata),
    .core_ready    (core_ready),
    .frame_start   (frame_start),
    .frame_number  (frame_number),
    .busy          (busy),
    .buffer_full   (buffer_full),
    .drop_count    (drop_count),
    .map_ready     (map_ready),
    .map_frame     (map_frame),
    .report_count  (report_count),
    .window_req    (window_req),
    .window_addr   (window_addr),
    .window_ack    (window_ack),
    .window_data   (window_data),
    .cfg_grid      (cfg_grid),
    .cfg_mic_x     (cfg_mic_x),
    .cfg_mic_y     (cfg_mic_y),
    .cfg_threshold (cfg_threshold),
    .cfg_hold      (cfg_hold)
  );

  srp_intake u_intake (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .spec_valid      (spec_valid),
    .spec_ready      (spec_ready),
    .spec_data       (spec_data),
    .spec_mic        (spec_mic),
    .spec_bin        (spec_bin),
    .spec_last       (spec_last),
    .phase_rd_en     (phase_rd_en),
    .phase_rd_buffer (phase_rd_buffer),
    .phase_rd_addr   (phase_rd_addr),
    .phase_rd_data   (phase_rd_data),
    .buffer_release  (buffer_release),
    .buffer_full     (buffer_full),
    .drop_count      (drop_count)
  );

  srp_pair_builder u_pair_builder (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .build_start     (build_start),
    .build_buffer    (build_buffer),
    .phase_rd_en     (phase_rd_en),
    .phase_rd_buffer (phase_rd_buffer),
    .phase_rd_addr   (phase_rd_addr),
    .phase_rd_data   (phase_rd_data),
    .buffer_release  (buffer_release),
    .pair_wr_en      (pair_wr_en),
    .pair_wr_addr    (pair_wr_addr),
    .pair_wr_data    (pair_wr_data),
    .build_done      (build_done)
  );

  srp_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_grid     (cfg_grid),
    .frame_start  (frame_start),
    .build_done   (build_done),
    .peaks_valid  (peaks_valid),
    .corr_busy    (corr_busy),
    .pair_wr_en   (pair_wr_en),
    .pair_wr_addr (pair_wr_addr),
    .pair_wr_data (pair_wr_data),
    .pass_start   (pass_start),
    .pass_fine    (pass_fine),
    .next_free    (next_free),
    .phasor_valid (phasor_valid),
    .phasor_lane  (phasor_lane),
    .phasor_step  (phasor_step),
    .phasor_data  (phasor_data),
    .result_valid (result_valid),
    .result_fine  (result_fine),
    .result_index (result_index),
    .result_power (result_power),
    .coarse_done  (coarse_done)
  );

  srp_delay_unit #(
    .LANES (LANES)
  ) u_delay (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .cfg_grid     (cfg_grid),
    .cfg_mic_x    (cfg_mic_x),
    .cfg_mic_y    (cfg_mic_y),
    .peak_coarse  (peak_coarse),
    .pass_start   (pass_start),
    .pass_fine    (pass_fine),
    .next_free    (next_free),
    .phasor_valid (phasor_valid),
    .phasor_lane  (phasor_lane),
    .phasor_step  (phasor_step),
    .phasor_data  (phasor_data)
  );

  srp_peak_search u_peak (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .cfg_grid       (cfg_grid),
    .frame_start    (frame_start),
    .frame_number   (frame_number),
    .result_valid   (result_valid),
    .result_fine    (result_fine),
    .result_index   (result_index),
    .result_power   (result_power),
    .coarse_done    (coarse_done),
    .peaks_valid    (peaks_valid),
    .peak_coarse    (peak_coarse),
    .refined_valid  (refined_valid),
    .refined_ready  (refined_ready),
    .refined_coarse (refined_coarse),
    .refined_offset (refined_offset),
    .refined_power  (refined_power),
    .refined_fill   (refined_fill),
    .map_ready      (map_ready),
    .map_frame      (map_frame),
    .window_req     (window_req),
    .window_addr    (window_addr),
    .window_ack     (window_ack),
    .window_data    (window_data)
  );

  srp_talker u_talker (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .cfg_grid       (cfg_grid),
    .cfg_threshold  (cfg_threshold),
    .cfg_hold       (cfg_hold),
    .frame_start    (frame_start),
    .frame_number   (frame_number),
    .refined_valid  (refined_valid),
    .refined_ready  (refined_ready),
    .refined_coarse (refined_coarse),
    .refined_offset (refined_offset),
    .refined_power  (refined_power),
    .refined_fill   (refined_fill),
    .report_valid   (report_valid),
    .report_ready   (report_ready),
    .report_words   (report_words),
    .talker_free    (talker_free)
  );

  srp_report u_report (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report_words (report_words),
    .talker_free  (talker_free),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data),
    .report_count (report_count),
    .results_free (results_free)
  );

  srp_frame_ctrl u_frame_ctrl (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .buffer_full  (buffer_full),
    .build_done   (build_done),
    .corr_busy    (corr_busy),
    .results_free (results_free),
    .build_start  (build_start),
    .build_buffer (build_buffer),
    .frame_start  (frame_start),
    .frame_number (frame_number),
    .busy         (busy)
  );

endmodule
