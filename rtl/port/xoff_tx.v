module xoff_tx #(
    parameter ONUS = 96
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            run,

    input  wire [ONUS-1:0] xo_pending,
    input  wire [ONUS-1:0] xo_want,

    output reg             xoff_valid,
    input  wire            xoff_ready,
    output wire [7:0]      xoff_onu,
    output wire            xoff_stop,

    output reg             ack_valid,
    output reg  [7:0]      ack_onu,
    output reg             ack_value
);

    wire [7:0] first_index;
    wire       any_pending;
    wire       first_value;

    first_one #(.WIDTH(ONUS)) u_first_pending (
        .bits   (xo_pending),
        .values (xo_want),
        .any    (any_pending),
        .index  (first_index),
        .value  (first_value)
    );

    reg [7:0] message_onu;
    reg       message_value;

    wire sent = xoff_valid && xoff_ready;

    // one message in flight; the next is chosen once the state has taken the acknowledgement
    always @(posedge clk) begin
        if (!rst_n) begin
            xoff_valid     <= 1'b0;
            message_onu   <= 8'd0;
            message_value <= 1'b0;
            ack_valid     <= 1'b0;
            ack_onu       <= 8'd0;
            ack_value     <= 1'b0;
        end else begin
            ack_valid <= sent;
            if (sent) begin
                ack_onu   <= message_onu;
                ack_value <= message_value;
            end
            if (sent) begin
                xoff_valid <= 1'b0;
            end else if (!xoff_valid && !ack_valid && run && any_pending) begin
                xoff_valid     <= 1'b1;
                message_onu   <= first_index;
                message_value <= first_value;
            end
        end
    end

    assign xoff_onu  = message_onu;
    assign xoff_stop = message_value;

endmodule
