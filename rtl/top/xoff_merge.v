module xoff_merge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,

    input  wire [3:0]  xoff_valid,
    output wire [3:0]  xoff_ready,
    input  wire [31:0] xoff_onu,
    input  wire [3:0]  xoff_stop,

    output wire        tm_xoff_valid,
    input  wire        tm_xoff_ready,
    output wire [1:0]  tm_xoff_port,
    output wire [7:0]  tm_xoff_onu,
    output wire        tm_xoff_stop
);

    port_merge #(
        .WIDTH (9)
    ) u_merge (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .enable    (enable),
        .in_valid  (xoff_valid),
        .in_data   ({xoff_onu[31:24], xoff_stop[3],
                     xoff_onu[23:16], xoff_stop[2],
                     xoff_onu[15:8],  xoff_stop[1],
                     xoff_onu[7:0],   xoff_stop[0]}),
        .in_ready  (xoff_ready),
        .out_valid (tm_xoff_valid),
        .out_port  (tm_xoff_port),
        .out_data  ({tm_xoff_onu, tm_xoff_stop}),
        .out_ready (tm_xoff_ready)
    );

endmodule
