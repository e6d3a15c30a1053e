// Case runner for the project's own scripts: reports checked against the model, and with
// LOCKSTEP defined, every output compared with a reference copy (modules prefixed ref_)
`timescale 1ns/1ps
module srp_case_tb #(
    parameter int LANES = 3
);

    // clocks and resets
    logic clk_core = 0;
    logic clk_reg = 0;
    logic rst_core_n = 0;
    logic rst_reg_n = 0;
    always #6.6665 clk_core = ~clk_core;
    initial begin
        #3.1;
        forever #10 clk_reg = ~clk_reg;
    end

    // shared inputs
    logic        spec_valid = 0;
    logic [31:0] spec_data = 0;
    logic [2:0]  spec_mic = 0;
    logic [7:0]  spec_bin = 0;
    logic        spec_last = 0;
    logic        rpt_ready = 1;
    logic        reg_req = 0;
    logic        reg_we = 0;
    logic [7:0]  reg_addr = 0;
    logic [31:0] reg_wdata = 0;
    logic        test_mode = 0;
    logic        scan_en = 0;
    logic [7:0]  scan_in = 0;

    // outputs of both copies
    typedef struct packed {
        logic        spec_ready;
        logic        rpt_valid;
        logic [31:0] rpt_data;
        logic        reg_ack;
        logic [31:0] reg_rdata;
        logic [7:0]  scan_out;
    } outputs_t;

    outputs_t current;
`ifdef LOCKSTEP
    outputs_t reference;
    localparam string LABEL = "LOCKSTEP";
`else
    localparam string LABEL = "LANES";
`endif

    srp #(.LANES(LANES)) dut (
        .clk_core, .rst_core_n, .clk_reg, .rst_reg_n,
        .spec_valid, .spec_ready(current.spec_ready), .spec_data, .spec_mic, .spec_bin, .spec_last,
        .rpt_valid(current.rpt_valid), .rpt_ready, .rpt_data(current.rpt_data),
        .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack(current.reg_ack), .reg_rdata(current.reg_rdata),
        .test_mode, .scan_en, .scan_in, .scan_out(current.scan_out)
    );

`ifdef LOCKSTEP
    ref_srp #(.LANES(LANES)) ref_dut (
        .clk_core, .rst_core_n, .clk_reg, .rst_reg_n,
        .spec_valid, .spec_ready(reference.spec_ready), .spec_data, .spec_mic, .spec_bin, .spec_last,
        .rpt_valid(reference.rpt_valid), .rpt_ready, .rpt_data(reference.rpt_data),
        .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack(reference.reg_ack), .reg_rdata(reference.reg_rdata),
        .test_mode, .scan_en, .scan_in, .scan_out(reference.scan_out)
    );
`endif

    // case data
    logic [39:0] config_writes [0:64];
    logic [47:0] words [0:8192];
    logic [31:0] expected [0:64];

    // comparison on both clocks
    longint unsigned core_cycles = 0;
    longint unsigned mismatches = 0;
    int report_words = 0;

`ifdef LOCKSTEP
    task automatic compare(input string edge_name);
        if (current !== reference) begin
            mismatches++;
            if (mismatches <= 10)
                $display("%s MISMATCH at %0t (%s, core cycle %0d): current %h reference %h",
                         LABEL, $time, edge_name, core_cycles, current, reference);
        end
    endtask
`endif

    always @(posedge clk_core) begin
        core_cycles++;
`ifdef LOCKSTEP
        compare("clk_core");
`endif
        if (current.rpt_valid && rpt_ready) begin
            if (current.rpt_data !== expected[1 + report_words]) begin
                mismatches++;
                $display("%s MISMATCH report word %0d is %h, model gives %h",
                         LABEL, report_words, current.rpt_data, expected[1 + report_words]);
            end
            report_words++;
        end
    end

`ifdef LOCKSTEP
    always @(posedge clk_reg) compare("clk_reg");
`endif

    // register write, four-phase
    task automatic register_write(input logic [7:0] address, input logic [31:0] data);
        @(posedge clk_reg);
        reg_addr <= address;
        reg_wdata <= data;
        reg_we <= 1;
        reg_req <= 1;
        wait (current.reg_ack);
        @(posedge clk_reg);
        reg_req <= 0;
        wait (!current.reg_ack);
    endtask

    string folder;
    int word_count;

    initial begin
        if (!$value$plusargs("case=%s", folder)) folder = "tests/cases/workload";
        $readmemh({folder, "/config_A.hex"}, config_writes);
        $readmemh({folder, "/words_0.hex"}, words);
        $readmemh({folder, "/reports_0.hex"}, expected);
        word_count = int'(words[0]);

        #100;
        rst_core_n = 1;
        rst_reg_n = 1;
        repeat (10) @(posedge clk_reg);

        for (int index = 1; index <= int'(config_writes[0]); index++)
            register_write(config_writes[index][39:32], config_writes[index][31:0]);
        register_write(8'h01, config_writes[int'(config_writes[0])][31:0] | 32'h2);

        // spectrum source, as fast as spec_ready allows
        for (int index = 1; index <= word_count; index++) begin
            @(negedge clk_core);
            spec_valid = 1;
            {spec_last, spec_mic, spec_bin, spec_data} = words[index][43:0];
            @(posedge clk_core);
            while (!current.spec_ready) @(posedge clk_core);
        end
        @(negedge clk_core);
        spec_valid = 0;

        wait (report_words == int'(expected[0]));
        repeat (100) @(posedge clk_core);
        if (mismatches == 0)
            $display("%s PASS core_cycles %0d report_words %0d", LABEL, core_cycles, report_words);
        else
            $display("%s FAIL mismatches %0d over core_cycles %0d", LABEL, mismatches, core_cycles);
        $finish;
    end

    // watchdog
    initial begin
        #40ms;
        $display("%s FAIL watchdog at %0t with %0d report words", LABEL, $time, report_words);
        $finish;
    end

endmodule
