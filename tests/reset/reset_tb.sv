`timescale 1ns/1ps

module reset_tb;

    localparam real CLK_NS = 1.2987;
    localparam real PCLK_NS = 10.0;

    // minimum low times (Interface, Clocks and resets) and the longest initialization sweep
    localparam int CORE_RESET_CLKS = 64;
    localparam int CORE_RESET_PCLKS = 5;
    localparam int APB_RESET_PCLKS = 5;
    localparam int SWEEP_CLKS = 320;
    localparam int MARGIN_CLKS = 64;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;

    always #(CLK_NS / 2) clk = ~clk;
    always #(PCLK_NS / 2) pclk = ~pclk;

    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire tm_ready;
    wire tm_xoff_valid;
    wire [1:0] tm_xoff_port;
    wire [7:0] tm_xoff_onu;
    wire tm_xoff_stop;
    wire ploam_in_ready;
    wire ploam_out_valid;
    wire [31:0] ploam_out_data;
    wire [3:0] fr_valid;
    wire [3:0] fr_sof;
    wire [3:0] fr_eof;
    wire [3:0] dba_ready;
    wire [3:0] bwm_valid;
    wire [8:0] scan_out;
    wire [63:0] fr_data [4];
    wire [7:0] fr_onu [4];
    wire [2:0] fr_bytes [4];
    wire [63:0] bwm_grant [4];

    // inputs idle and known: no source offers a transfer, every sink is ready, scan is off
    psc_top dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .apb_psel        (1'b0),
        .apb_penable     (1'b0),
        .apb_pwrite      (1'b0),
        .apb_paddr       (12'd0),
        .apb_pwdata      (32'd0),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .tm_valid        (1'b0),
        .tm_ready        (tm_ready),
        .tm_data         (64'd0),
        .tm_port         (2'd0),
        .tm_onu          (8'd0),
        .tm_sof          (1'b0),
        .tm_eof          (1'b0),
        .tm_bytes        (3'd0),
        .tm_xoff_valid   (tm_xoff_valid),
        .tm_xoff_ready   (1'b1),
        .tm_xoff_port    (tm_xoff_port),
        .tm_xoff_onu     (tm_xoff_onu),
        .tm_xoff_stop    (tm_xoff_stop),
        .ploam_in_valid  (1'b0),
        .ploam_in_ready  (ploam_in_ready),
        .ploam_in_data   (32'd0),
        .ploam_out_valid (ploam_out_valid),
        .ploam_out_ready (1'b1),
        .ploam_out_data  (ploam_out_data),
        .fr0_valid       (fr_valid[0]),
        .fr0_ready       (1'b1),
        .fr0_data        (fr_data[0]),
        .fr0_onu         (fr_onu[0]),
        .fr0_sof         (fr_sof[0]),
        .fr0_eof         (fr_eof[0]),
        .fr0_bytes       (fr_bytes[0]),
        .dba0_valid      (1'b0),
        .dba0_ready      (dba_ready[0]),
        .dba0_grant      (64'd0),
        .bwm0_valid      (bwm_valid[0]),
        .bwm0_ready      (1'b1),
        .bwm0_grant      (bwm_grant[0]),
        .fr1_valid       (fr_valid[1]),
        .fr1_ready       (1'b1),
        .fr1_data        (fr_data[1]),
        .fr1_onu         (fr_onu[1]),
        .fr1_sof         (fr_sof[1]),
        .fr1_eof         (fr_eof[1]),
        .fr1_bytes       (fr_bytes[1]),
        .dba1_valid      (1'b0),
        .dba1_ready      (dba_ready[1]),
        .dba1_grant      (64'd0),
        .bwm1_valid      (bwm_valid[1]),
        .bwm1_ready      (1'b1),
        .bwm1_grant      (bwm_grant[1]),
        .fr2_valid       (fr_valid[2]),
        .fr2_ready       (1'b1),
        .fr2_data        (fr_data[2]),
        .fr2_onu         (fr_onu[2]),
        .fr2_sof         (fr_sof[2]),
        .fr2_eof         (fr_eof[2]),
        .fr2_bytes       (fr_bytes[2]),
        .dba2_valid      (1'b0),
        .dba2_ready      (dba_ready[2]),
        .dba2_grant      (64'd0),
        .bwm2_valid      (bwm_valid[2]),
        .bwm2_ready      (1'b1),
        .bwm2_grant      (bwm_grant[2]),
        .fr3_valid       (fr_valid[3]),
        .fr3_ready       (1'b1),
        .fr3_data        (fr_data[3]),
        .fr3_onu         (fr_onu[3]),
        .fr3_sof         (fr_sof[3]),
        .fr3_eof         (fr_eof[3]),
        .fr3_bytes       (fr_bytes[3]),
        .dba3_valid      (1'b0),
        .dba3_ready      (dba_ready[3]),
        .dba3_grant      (64'd0),
        .bwm3_valid      (bwm_valid[3]),
        .bwm3_ready      (1'b1),
        .bwm3_grant      (bwm_grant[3]),
        .scan_en         (1'b0),
        .scan_in         (9'd0),
        .scan_out        (scan_out)
    );

    // every one-bit output of the block, and the scan outputs bit by bit
    localparam int CONTROLS = 7 + 5 * 4 + 9;
    wire [CONTROLS-1:0] controls = {
        apb_pready, apb_pslverr, tm_ready, tm_xoff_valid, tm_xoff_stop, ploam_in_ready, ploam_out_valid,
        fr_valid, fr_sof, fr_eof, dba_ready, bwm_valid, scan_out
    };
    string names [CONTROLS] = '{
        "apb_pready", "apb_pslverr", "tm_ready", "tm_xoff_valid", "tm_xoff_stop", "ploam_in_ready", "ploam_out_valid",
        "fr3_valid", "fr2_valid", "fr1_valid", "fr0_valid", "fr3_sof", "fr2_sof", "fr1_sof", "fr0_sof",
        "fr3_eof", "fr2_eof", "fr1_eof", "fr0_eof", "dba3_ready", "dba2_ready", "dba1_ready", "dba0_ready",
        "bwm3_valid", "bwm2_valid", "bwm1_valid", "bwm0_valid",
        "scan_out[8]", "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]",
        "scan_out[1]", "scan_out[0]"
    };

    // both resets from the first instant, each for its minimum time, rising between clock edges;
    // the core reset lasts the longer of its two bounds
    initial begin
        repeat (APB_RESET_PCLKS) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
    end
    initial begin
        fork
            repeat (CORE_RESET_CLKS) @(posedge clk);
            begin
                repeat (CORE_RESET_PCLKS) @(posedge pclk);
                @(negedge pclk);
            end
        join
        @(negedge clk);
        rst_n = 1'b1;
    end

    int unknown [CONTROLS];
    int first_unknown [CONTROLS];
    int known_from = -1;
    int ready_at = -1;
    int cycle = 0;
    int failed = 0;

    // every clk cycle from the rise of rst_n to the end of the longest sweep and a margin
    initial begin
        for (int index = 0; index < CONTROLS; index++) begin
            unknown[index] = 0;
            first_unknown[index] = -1;
        end
        wait (rst_n === 1'b1);
        while (cycle < SWEEP_CLKS + MARGIN_CLKS) begin
            @(negedge clk);
            for (int index = 0; index < CONTROLS; index++) begin
                if ($isunknown(controls[CONTROLS - 1 - index])) begin
                    unknown[index]++;
                    if (first_unknown[index] < 0)
                        first_unknown[index] = cycle;
                end
            end
            if (ready_at < 0 && tm_ready === 1'b1)
                ready_at = cycle;
            cycle++;
        end

        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown[index]) begin
                $display("reset: %s unknown in %0d of %0d cycles after rst_n rose, first in cycle %0d",
                    names[index], unknown[index], cycle, first_unknown[index]);
                failed++;
            end
        end
        $display("reset: %0d outputs checked in %0d clk cycles after rst_n rose, all known from clk edge %0d, tm_ready high from cycle %0d after rst_n rose",
            CONTROLS, cycle, known_from, ready_at);
        if (failed) begin
            $display("RESET FAIL: %0d of %0d outputs unknown after reset", failed, CONTROLS);
            $error("outputs unknown after reset");
        end else begin
            $display("RESET PASS");
        end
        $finish;
    end

    // the clk edge from the start at which every output is first known, for the record
    int edges = 0;
    initial begin
        while (known_from < 0) begin
            @(negedge clk);
            if (!$isunknown(controls))
                known_from = edges;
            edges++;
        end
    end

endmodule
