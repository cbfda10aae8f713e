module apb_cdc (
    input  wire        pclk,
    input  wire        apb_rst_n,
    input  wire        launch,
    input  wire        finish,
    input  wire [9:0]  launch_addr,
    input  wire        launch_write,
    input  wire [31:0] launch_wdata,
    output wire        apb_ack,
    output wire        apb_core_busy,
    output reg  [31:0] done_rdata,
    output reg         done_performed,

    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        core_ready,
    output reg         core_request,
    output reg  [9:0]  core_addr,
    output reg         core_write,
    output reg  [31:0] core_wdata,
    input  wire        core_response,
    input  wire [31:0] core_response_rdata
);

    reg        request_flag;
    reg [9:0]  held_addr;
    reg        held_write;
    reg [31:0] held_wdata;
    reg        working;
    reg        ack_flag;
    reg        busy_flag;
    reg        dropped;

    wire request_seen;
    wire follow;
    wire held_clk;
    wire accept;
    wire complete;
    wire capture_clk;
    wire rdata_clk;

    // pclk half: the request and its qualified address and data
    always @(posedge pclk) begin
        if (!apb_rst_n) begin
            request_flag <= 1'b0;
        end else if (launch) begin
            request_flag <= 1'b1;
        end else if (finish) begin
            request_flag <= 1'b0;
        end
    end

    clock_gate u_held_gate (
        .clk       (pclk),
        .enable    (launch),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always @(posedge held_clk) begin
        held_addr <= launch_addr;
        held_write <= launch_write;
        held_wdata <= launch_wdata;
    end

    sync_cell u_ack_sync (
        .clk (pclk),
        .d   (ack_flag),
        .q   (apb_ack)
    );

    sync_cell u_busy_sync (
        .clk (pclk),
        .d   (busy_flag),
        .q   (apb_core_busy)
    );

    // clk half
    sync_cell u_request_sync (
        .clk (clk),
        .d   (request_flag),
        .q   (request_seen)
    );

    // during core reset, and while the core sweeps, the acknowledge follows the request and nothing is performed
    assign follow = ~core_rst_n | busy_flag;
    assign accept = ~follow & ~working & ~ack_flag & request_seen;
    assign complete = ~follow & working & core_response & request_seen & ~dropped;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            busy_flag <= 1'b1;
        end else begin
            busy_flag <= ~core_ready;
        end
    end

    always @(posedge clk) begin
        if (follow) begin
            working <= 1'b0;
            ack_flag <= request_seen;
            done_performed <= ack_flag & done_performed;
            core_request <= 1'b0;
            dropped <= 1'b0;
        end else begin
            core_request <= accept;
            if (accept) begin
                working <= 1'b1;
                dropped <= 1'b0;
            end
            if (working & ~request_seen) begin
                dropped <= 1'b1;
            end

            // a request withdrawn by an APB reset is finished in the core but not acknowledged
            if (working & core_response) begin
                working <= 1'b0;
                ack_flag <= complete;
            end
            if (complete) begin
                done_performed <= 1'b1;
            end
            if (ack_flag & ~request_seen) begin
                ack_flag <= 1'b0;
            end
        end
    end

    // core copy of the request, taken when it is accepted
    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        core_addr <= held_addr;
        core_write <= held_write;
        core_wdata <= held_wdata;
    end

    // read data, held while the acknowledge stands
    clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    (complete),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        done_rdata <= core_response_rdata;
    end

endmodule
