module ploam_tx #(
    parameter ONUS = 96
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            run,

    input  wire [ONUS-1:0] sa_pending,
    input  wire [ONUS-1:0] sa_want,

    output reg             plo_valid,
    input  wire            plo_ready,
    output wire [31:0]     plo_data,

    output reg             ack_valid,
    output reg  [7:0]      ack_onu,
    output reg             ack_value
);

    wire [7:0] first_index;
    wire       any_pending;
    wire       first_value;

    first_one #(.WIDTH(ONUS)) u_first_pending (
        .bits   (sa_pending),
        .values (sa_want),
        .any    (any_pending),
        .index  (first_index),
        .value  (first_value)
    );

    reg [7:0] message_onu;
    reg       message_value;

    wire sent = plo_valid && plo_ready;

    // one message in flight; the next is chosen once the state has taken the acknowledgement
    always @(posedge clk) begin
        if (!rst_n) begin
            plo_valid     <= 1'b0;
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
                plo_valid <= 1'b0;
            end else if (!plo_valid && !ack_valid && run && any_pending) begin
                plo_valid     <= 1'b1;
                message_onu   <= first_index;
                message_value <= first_value;
            end
        end
    end

    assign plo_data = {2'b00, message_onu, 4'd2, 17'd0, message_value};

endmodule
