module skid_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             enable,
    input  wire             up_valid,
    input  wire [WIDTH-1:0] up_data,
    output reg              up_ready,
    output wire             up_ready_next,
    output reg              down_valid,
    output reg  [WIDTH-1:0] down_data,
    input  wire             down_ready
);

    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire take;
    wire main_free;
    wire main_load;
    wire skid_load;
    wire skid_valid_next;
    wire down_valid_next;
    wire main_clk;
    wire skid_clk;

    assign take = up_valid & up_ready;
    assign main_free = ~down_valid | down_ready;
    assign main_load = skid_valid ? down_ready : (take & main_free);
    assign skid_load = ~skid_valid & take & ~main_free;
    assign skid_valid_next = skid_valid ? ~down_ready : skid_load;
    assign down_valid_next = skid_valid | take | (down_valid & ~down_ready);
    assign up_ready_next = enable & ~skid_valid_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            up_ready <= 1'b0;
            skid_valid <= 1'b0;
            down_valid <= 1'b0;
        end else begin
            up_ready <= up_ready_next;
            skid_valid <= skid_valid_next;
            down_valid <= down_valid_next;
        end
    end

    // data registers
    clock_gate u_main_gate (
        .clk       (clk),
        .enable    (main_load),
        .scan_en   (scan_en),
        .gated_clk (main_clk)
    );

    clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_load),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge main_clk) begin
        down_data <= skid_valid ? skid_data : up_data;
    end

    always @(posedge skid_clk) begin
        skid_data <= up_data;
    end

endmodule
