module ploam_rx #(
    parameter ONUS = 96
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        run,

    input  wire        pli_valid,
    output reg         pli_ready,
    input  wire [31:0] pli_data,

    output wire        pl_valid,
    output wire [7:0]  pl_onu,
    output wire [1:0]  pl_activity,
    output wire        pl_awake,
    output wire        event_in,
    output wire        event_bad
);

    // only a well-formed Sleep_Request for an ONU in range reaches the state; the check is made
    // on the way into the input register
    wire [7:0]  onu      = pli_data[29:22];
    wire [3:0]  kind     = pli_data[21:18];
    wire [17:0] argument = pli_data[17:0];

    wire well_formed = (kind == 4'd1) && (onu < ONUS) && (argument[17:2] == 16'd0);
    wire take        = pli_valid && pli_ready;

    reg       held_valid;
    reg       held_good;
    reg [7:0] held_onu;
    reg [1:0] held_activity;
    reg       held_awake;

    always @(posedge clk) begin
        if (!rst_n) begin
            pli_ready     <= 1'b0;
            held_valid    <= 1'b0;
            held_good     <= 1'b0;
            held_onu      <= 8'd0;
            held_activity <= 2'd0;
            held_awake    <= 1'b0;
        end else begin
            pli_ready  <= run;
            held_valid <= take;
            held_good  <= take && well_formed;
            if (take) begin
                held_onu      <= onu;
                held_activity <= argument[1:0] - 2'd1;
                held_awake    <= (argument[1:0] == 2'd0);
            end
        end
    end

    assign pl_valid    = held_good;
    assign pl_onu      = held_onu;
    assign pl_activity = held_activity;
    assign pl_awake    = held_awake;
    assign event_in    = held_valid;
    assign event_bad   = held_valid && !held_good;

endmodule
