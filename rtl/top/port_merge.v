module port_merge #(
    parameter WIDTH = 8,
    parameter STALL = 1
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               enable,
    input  wire [3:0]         in_valid,
    input  wire [4*WIDTH-1:0] in_data,
    output wire [3:0]         in_ready,
    output wire               out_valid,
    output wire [1:0]         out_port,
    output wire [WIDTH-1:0]   out_data,
    input  wire               out_ready
);

    reg  [1:0]         last_port;
    reg  [3:0]         near_ready;
    wire [3:0]         near_valid;
    wire [4*WIDTH-1:0] near_data;
    wire [3:0]         accept;
    wire               accepted;
    wire [1:0]         accept_port;
    wire [WIDTH-1:0]   accept_data;
    wire [1:0]         search_base;
    wire [1:0]         search_start;
    wire [7:0]         valid_twice;
    wire [3:0]         valid_rotated;
    wire [3:0]         first_rotated;
    wire [7:0]         first_spread;
    wire [3:0]         pick;
    wire               buffer_ready_next;

    // one register stage for each partition, placed in the strip beside it, so that the wire
    // from the partition ends at a register and the round robin starts from registers
    genvar port;

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_near
            skid_buffer #(
                .WIDTH (WIDTH)
            ) u_near (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .enable        (enable),
                .up_valid      (in_valid[port]),
                .up_data       (in_data[port*WIDTH +: WIDTH]),
                .up_ready      (in_ready[port]),
                .up_ready_next (),
                .down_valid    (near_valid[port]),
                .down_data     (near_data[port*WIDTH +: WIDTH]),
                .down_ready    (near_ready[port])
            );
        end
    endgenerate

    // accepted word
    assign accept = near_valid & near_ready;
    assign accepted = |accept;
    assign accept_port = {accept[3] | accept[2], accept[3] | accept[1]};
    assign accept_data = ({WIDTH{accept[0]}} & near_data[0*WIDTH +: WIDTH])
                       | ({WIDTH{accept[1]}} & near_data[1*WIDTH +: WIDTH])
                       | ({WIDTH{accept[2]}} & near_data[2*WIDTH +: WIDTH])
                       | ({WIDTH{accept[3]}} & near_data[3*WIDTH +: WIDTH]);

    // round robin from the port after the last one served
    assign search_base = accepted ? accept_port : last_port;
    assign search_start = search_base + 2'd1;
    assign valid_twice = {near_valid, near_valid};
    assign valid_rotated = valid_twice[{1'b0, search_start} +: 4];
    assign first_rotated = valid_rotated & ~(valid_rotated - 4'd1);
    assign first_spread = {4'b0000, first_rotated} << search_start;
    assign pick = first_spread[3:0] | first_spread[7:4];

    // ready is registered, so it is only given while the output buffer is sure to take the word
    always @(posedge clk) begin
        if (!rst_n) begin
            near_ready <= 4'b0000;
            last_port <= 2'd0;
        end else begin
            near_ready <= pick & {4{enable & buffer_ready_next}};
            last_port <= search_base;
        end
    end

    // with STALL at 0 the output is taken in every cycle in which it is valid, and out_ready is not read
    generate
        if (STALL) begin : g_stall
            skid_buffer #(
                .WIDTH (WIDTH + 2)
            ) u_buffer (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .enable        (1'b1),
                .up_valid      (accepted),
                .up_data       ({accept_port, accept_data}),
                .up_ready      (),
                .up_ready_next (buffer_ready_next),
                .down_valid    (out_valid),
                .down_data     ({out_port, out_data}),
                .down_ready    (out_ready)
            );
        end else begin : g_plain
            reg             valid_q;
            reg [WIDTH+1:0] word_q;
            wire            word_clk;

            assign buffer_ready_next = 1'b1;

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_q <= 1'b0;
                end else begin
                    valid_q <= accepted;
                end
            end

            clock_gate u_word_gate (
                .clk       (clk),
                .enable    (accepted),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always @(posedge word_clk) begin
                word_q <= {accept_port, accept_data};
            end

            assign out_valid = valid_q;
            assign {out_port, out_data} = word_q;
        end
    endgenerate

endmodule
