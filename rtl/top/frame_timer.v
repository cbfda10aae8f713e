module frame_timer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        run,

    input  wire        period_write,
    input  wire [16:0] period_wdata,
    output reg  [16:0] frame_period,
    output reg  [15:0] frame_count,

    output reg  [3:0]  port_tick,
    output reg  [63:0] port_count
);

    localparam [16:0] PERIOD_RESET = 17'd96250;
    localparam [16:0] PERIOD_MIN = 17'd512;

    reg  [16:0] cycle;
    wire [16:0] cycle_next;
    wire        tick;
    wire [15:0] frame_count_next;
    wire        copy_clk;

    // period register, held at its minimum
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_period <= PERIOD_RESET;
        end else if (period_write) begin
            frame_period <= (period_wdata < PERIOD_MIN) ? PERIOD_MIN : period_wdata;
        end
    end

    // cycle and frame counters
    assign cycle_next = cycle + 17'd1;
    assign tick = run & (cycle_next >= frame_period);
    assign frame_count_next = frame_count + 16'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            cycle <= 17'd0;
            frame_count <= 16'd0;
        end else if (tick) begin
            cycle <= 17'd0;
            frame_count <= frame_count_next;
        end else if (run) begin
            cycle <= cycle_next;
        end
    end

    // one delivery register next to each partition, so all four see the tick together
    always @(posedge clk) begin
        if (!rst_n) begin
            port_tick <= 4'b0000;
        end else begin
            port_tick <= {4{tick}};
        end
    end

    clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (tick | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (copy_clk)
    );

    always @(posedge copy_clk) begin
        if (!rst_n) begin
            port_count <= 64'd0;
        end else begin
            port_count <= {4{frame_count_next}};
        end
    end

endmodule
