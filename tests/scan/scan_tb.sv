`timescale 1ns/1ps

module scan_tb;

    `include "scan_chains.svh"

    localparam real PERIOD_NS = 10.0;
    localparam int MARKER_BITS = 8;
    localparam bit [MARKER_BITS-1:0] MARKER = 8'b1111_1010;
    localparam int TAIL = 64;

    reg clk = 1'b0;
    reg scan_en = 1'b1;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    always #(PERIOD_NS / 2) clk = ~clk;

    // shift mode: scan_en high, both resets held inactive, both clocks on the scan clock
`ifdef SCAN_TOP
    psc_top dut (
        .clk      (clk),
        .rst_n    (1'b1),
        .pclk     (clk),
        .presetn  (1'b1),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`else
    psc_port dut (
        .clk      (clk),
        .rst_n    (1'b1),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    // the marker, then 0011 repeated; five equal bits in a row occur only in the marker
    function automatic bit pattern(input int cycle);
        if (cycle < MARKER_BITS)
            return MARKER[MARKER_BITS - 1 - cycle];
        return ((cycle - MARKER_BITS) % 4) >= 2;
    endfunction

    function automatic int longest();
        int result = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            if (LENGTH[chain] > result)
                result = LENGTH[chain];
        return result;
    endfunction

    localparam int CYCLES = longest() + MARKER_BITS + TAIL;

    int mismatches [CHAINS];
    int unknown [CHAINS];
    int seen_at [CHAINS];
    int first_bad [CHAINS];
    int run [CHAINS];
    int failed = 0;

    // the bit driven in cycle c is captured at the next rising edge and leaves a chain of length L
    // after L edges; each scan flop drives its successor from QN, so it comes out inverted once per
    // flop and once per inverter on the links
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches[chain] = 0;
            unknown[chain] = 0;
            seen_at[chain] = -1;
            first_bad[chain] = -1;
            run[chain] = 0;
        end
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic observed;
                observed = scan_out[chain];
                if (cycle >= LENGTH[chain] && cycle - LENGTH[chain] < MARKER_BITS + TAIL) begin
                    bit expected;
                    expected = pattern(cycle - LENGTH[chain]) ^ INVERT[chain];
                    if (observed !== expected) begin
                        mismatches[chain]++;
                        if (observed === 1'bx || observed === 1'bz)
                            unknown[chain]++;
                        if (first_bad[chain] < 0)
                            first_bad[chain] = cycle;
                    end
                end
                // the marker's five leading ones, as they leave the chain
                if (observed === (1'b1 ^ INVERT[chain])) begin
                    run[chain]++;
                    if (run[chain] == 5 && seen_at[chain] < 0)
                        seen_at[chain] = cycle - 4;
                end else begin
                    run[chain] = 0;
                end
            end
            scan_in = '0;
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern(cycle);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %0d length %0d, marker out after %0d cycles, %0d of %0d bits wrong (%0d unknown)%s",
                chain, LENGTH[chain], seen_at[chain], mismatches[chain], MARKER_BITS + TAIL, unknown[chain],
                mismatches[chain] ? $sformatf(", first at cycle %0d", first_bad[chain]) : "");
            if (mismatches[chain] || seen_at[chain] != LENGTH[chain])
                failed++;
        end
        if (failed) begin
            $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
            $error("scan shift failed");
        end else begin
            $display("SCAN PASS: %0d chains, %0d shift cycles at %0.0f MHz", CHAINS, CYCLES, 1000.0 / PERIOD_NS);
        end
        $finish;
    end

endmodule
